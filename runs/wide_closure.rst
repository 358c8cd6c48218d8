Wide-memory derivative, layout and sign-off
===========================================

Run 100 is the wide-memory derivative's first layout: the
floorplan of trial AB (``runs/wide_floorplan.rst``) in ``wide/config.mk``,
``make wide-final`` at 8 threads from the synthesized netlist of 51,256
cells (the same at 2 and at 8 threads), then its hand-off views, committed
in cb243c4, and ``make signoff-wide SIGNOFF_FLAGS=--record``. The layout
took about five minutes to GDS and the sign-off command about 25 minutes at
7 checks a time.

The post-route stage took two rounds. After detailed routing the stage read
21 endpoints under its 5 ps hold margin at FF and put a delay cell on each.
The ECO's route left 10 data inputs of the victim macros (``wd_in``) at
0.8 ps, and a second round padded those, which closed the stage with +5.2
ps at FF and +59.6 ps of setup at SS.

.. code-block:: text

   1 5_5_route_eco misses
   2 5_5_route_eco_2 clean
   func   fast         302.4      5.2     0     0     0     0  u_banks.u_vic_w1.u_ram/wd_in[219]

.. code-block:: text

   SIGNOFF PASS tellin_cpe_wide: 29 passed; not applicable: frozen, antenna, levels, faults, record
   N/A   record       20 figures were written to runs/signoff.csv, not compared

The ``record`` line is not applicable because the level had no recorded
figures to compare; the run wrote its first ones.

Run 100's placed layout then failed the early sign-off in CI, as the row
gap's rows ran over 30 um from a tap (``runs/wide_floorplan.rst``, After
trial Z). Run 101 is the layout for release 1.5: run 100's settings with the
row gap's rows cut (``CUT_ROW_GAP``), the same flow at 8 threads, its views
committed in 47aa28f and signed off again with ``--record`` at 7fa6f85. Its
global route ends with 0, 0, 3 and 2 tracks, and its post-route stage took
one round (one delay cell) and read +65.4 ps of setup at SS and +5.7 ps of
hold at FF.

.. code-block:: text

   SIGNOFF PASS tellin_cpe_wide: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every project check of the summary passes but the overflow and the hold
buffers, which read OPEN.

Run 103 is the layout that release 1.5 takes in their place: run 101's
settings with trial AG's clock settings (``runs/wide_floorplan.rst``,
Trials AE to AG), the update buffer's two clock gates hung one stage
higher in the tree and the SRAM clock buffers fed one stage higher than
the compact's. ``make wide-final`` at 8 threads rebuilt it from the
netlist in three minutes, its views were committed in eb4fd3b, and ``make
signoff-wide SIGNOFF_FLAGS=--record`` took 42 minutes. Its global route
ends with 0, 0, 1 and 1 tracks, and the post-route stage took one round
(two delay cells) and read +59.8 ps of setup at SS and +6.5 ps of hold at
FF.

.. code-block:: text

   1 5_5_route_eco clean
   SIGNOFF PASS tellin_cpe_wide: 29 passed; not applicable: frozen, antenna, levels, faults, record
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   PASS hold_class macro 54 hold buffers (limit 480)
   PASS hold_class scan 782 hold buffers (limit 1200)
   PASS hold_class port 1391 hold buffers (limit 1500)
   PASS hold_class register 341 hold buffers (limit 600)
   PASS hold_buffers 2568 hold buffers in 64241 standard cells (limit 3780)
   FAIL route_overflow: 4 global routes, overflow 0, 0, 1, 1 tracks

Every project check of the summary passes but the overflow, which reads
OPEN.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact, run 69
     - Wide, run 100
     - Wide, run 101
     - Wide, run 103
   * - Macros
     - 19
     - 13
     - 13
     - 13
   * - Placed standard cells
     - 65,203
     - 64,653
     - 65,045
     - 64,241
   * - Utilization
     - 64.4%
     - 63.7%
     - 63.9%
     - 63.7%
   * - Setup slack SS / TT / FF (ps)
     - +73.1 / +236.5 / +299.1
     - +70.4 / +246.9 / +306.7
     - +72.9 / +252.9 / +315.1
     - +72.3 / +237.1 / +300.9
   * - Hold slack SS / TT / FF (ps)
     - +15.9 / +10.0 / +4.3
     - +26.1 / +16.6 / +3.9
     - +25.3 / +15.9 / +6.4
     - +14.3 / +10.9 / +6.5
   * - Clock skew at SS, sign-off / registers in the clock report (ps)
     - 49.4 / 30.3
     - 40.9 / 26.5
     - 40.3 / 29.6
     - 58.1 / 58.5
   * - Global-route overflow after the four routes (tracks)
     - 2, 2, 2, 0
     - 0, 0, 1, 0
     - 0, 0, 3, 2
     - 0, 0, 1, 1
   * - Hold buffers: macro, scan, port, register
     - 7, 786, 1,305, 445
     - 403, 736, 1,584, 290
     - 520, 768, 1,774, 184
     - 54, 782, 1,391, 341
   * - Hold buffers, total
     - 2,543 (limit 4,000)
     - 3,013 (limit 3,780)
     - 3,246 (limit 3,780)
     - 2,568 (limit 3,780)
   * - IR drop, worst (limit 3%)
     - 1.03%
     - 1.05%
     - 1.05%
     - 1.05%
   * - Power on the sustained workload (goal 105 mW for the wide)
     - 115.6 mW
     - 99.0 mW
     - 99.3 mW
     - 99.2 mW

The slacks, utilization, the first skew, IR and power are the sign-off
command's; the registers' skew, the overflow and the hold buffers are the
project's checks. Run 103's skew is the gate advance's: the update
buffer's registers are clocked one tree stage earlier than the rest on
purpose, which the sign-off command's clock and port-skew checks pass
(port skew 38.2 ps against 16.9 in run 101).

Run 103's routed layout, and its overflow after the last global route
(``flow/scripts/layout_maps.py`` on ``congestion_post_repair.rpt``, one
edge in the victim column's channel; run 101's were two edges in the
second hot column's):

.. image:: ../doc/images/wide_routed.png
   :width: 400

.. image:: ../doc/images/wide_congestion.png
   :width: 400

Power
-----

``make wide-power`` splits each run's power as below. The macros' clock
part is their Liberty's 1.345 pJ on each edge at every clock pin (two pins
on each 64x64 register file), the macro adder the limits' power per macro.

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Compact, run 69
     - Wide, run 100
     - Wide, run 101
     - Wide, run 103
   * - Macro clock
     - 58.11
     - 43.58
     - 43.58
     - 43.58
   * - Macro pins
     - 0.20
     - 0.17
     - 0.16
     - 0.16
   * - Leakage
     - 2.57
     - 1.79
     - 1.78
     - 1.79
   * - Macro adder (3 or 6 mW a data macro, 1 mW each other)
     - 43.00
     - 43.00
     - 43.00
     - 43.00
   * - Clock tree
     - 3.89
     - 2.83
     - 3.16
     - 3.07
   * - Other cells
     - 7.78
     - 7.63
     - 7.63
     - 7.58
   * - Total
     - 115.55
     - 99.00
     - 99.32
     - 99.18

The saving of 16.6 mW in run 100 (16.2 mW in run 101, 16.4 mW in run
103) is almost all the macros' clock (14.5 mW for six macros fewer), their leakage and the shorter clock tree. The kit's views
draw the same clock energy for every size and the adder gives a 256x256 the
two halves' 6 mW, so the figure is the views' estimate; a real 256x256
shares its decoder but reads about twice the array energy of a 256x128, and
would save less.

Drop at each macro
------------------

``make wide-ir-macros`` reads the sign-off run's voltage files (run 100;
runs 101 and 103 read the same to 0.001%). The data
macros, now 33.25 um wide under one supply stack in four, see the worst
drop, about what the compact's widest macro saw (1.03% in run 69).

.. code-block:: text

   macro                                  VDD %   VSS %
   u_banks.u_hot_w0.u_ram                 1.051   1.032
   u_banks.u_hot_w1.u_ram                 1.053   1.034
   u_banks.u_hot_w2.u_ram                 1.015   1.045
   u_banks.u_hot_w3.u_ram                 1.015   1.045
   u_banks.u_vic_w0.u_ram                 1.035   1.032
   u_banks.u_vic_w1.u_ram                 1.035   1.032
   u_park.u_desc.u_ram                    0.575   0.553
   u_pipe.u_hot_tag.u_ram                 0.825   0.889
   u_pipe.u_vic_tag.u_ram                 0.121   0.119
   u_wb.u_data0.u_ram                     0.586   0.548
   u_wb.u_data1.u_ram                     0.580   0.548
   u_wb.u_data2.u_ram                     0.580   0.548
   u_wb.u_data3.u_ram                     0.580   0.548

The sign-off run gives one voltage for each macro, so the figure does not
show how far a pin strip lies from its nearest stack. One stack in two was
tried only to global routing (trials A to S), where it cost M6 tracks over
the macros, and its drop was not measured.

Hold buffers
------------

The port class held 1,584 buffers in run 100 and 1,774 in run 101, against
a limit of 1,500 set from the compact's limits before run 100 and not
moved. The padding of the input ports to their 30 ps hold margin put 769
and 862 delay cells on input paths, where the compact's run 69 put 537,
because the capture registers of ``tcp_upd_data`` stand beside their pins.
Trial AC placed the update buffer freely and gave 863 and more overflow, as
the placer keeps those registers by the pins as well. The macro class rose
from the compact's 7 to 403 in run 100 and 520 in run 101, over its limit
of 480 in the second: the write-back register files and the victim macros
lead their registers by less than the compact's (at FF in run 101 two
register files lag by 8 to 14 ps and the victim macros lead by 1 to 6 ps),
and their data inputs took the buffers.

Read on the placed tree, the update buffer's registers were clocked 24.6
ps after the mean arrival that the input budgets count from, as their two
clock gates hang on a leaf of the tree, so each of their 552 inputs took a
repair buffer and a padding cell. Run 103 hangs those gates one stage
higher and feeds the SRAM clock buffers one stage higher than the compact
(trials AE to AG). Its classes are 54 macro, 782 scan, 1,391 port and 341
register buffers, 2,568 in all: the port class's repair buffers fell from
927 to 547, the padding stayed at 844, and the update pipeline's extra
hold repair went to the register class, under its limit of 600. Every
class now meets its limit.

Checks of the first run
-----------------------

The scan shift and reset checks failed on their first run: both read the
project's macro models from ``tb/macros``, which has no 256x256. They now
take the level's models (``MACRO_MODELS``) and pass on this layout:

.. code-block:: text

   PASS scan_shift: 16 chains deliver the pattern after exactly their lengths
   PASS reset_xcheck: no unknown control output after the chip, core and register resets

The model-error search, the spare finder's dry run and the power breakdown
joined the wide's check list after run 100 and were run on its layout by
hand, then in run 101's list: every port's model is within +0.01 ps (run
100) and +0.10 ps (run 101) on the optimistic side and -0.93 and -1.09 ps
on the other at the three corners, no worst path takes an arc between two
outputs of a cell, and the dry run found the 144 spares as placed with the
database unchanged.

Not run
-------

The release run (``runs/release.rst``) rebuilds run 103's layout from a
clean checkout. No DRC beyond the sign-off
command's was run, and the router left 65 minimum-step markers on the
``VSS`` straps of M9 in runs 101 and 103, none on a signal net. The gate
advance was tried only on the update buffer's two gates; the DMA read
data (156 inputs) and the other input groups keep their gates where the
tree builder hangs them.
