Compact derivative hold buffers
===============================

Run 59, the recorded compact layout, has 1,008 hold buffers between
registers against a limit of 600 (Compact derivative closure, Hold). This
record counts them by launch and capture, gives their cause, and describes
two trials of a fix, AH (run 63) and AI (run 64), each run with ``make compact-grt`` at 4
threads on the working tree between commits da82d7a and afbc2c7 and judged
at global routing.
It also records the change to the SRAM clock setting that row 63 of the
design review concerns.

Count
-----

``make register-hold-count`` takes every hold buffer of the register class
from a layout repaired on global-route parasitics (run 59's
``5_1_grt.odb``), with the same rules as the hold buffer count, and follows
it forward to the register data pins that it reaches. The tree stage's
layout (``4_cts.odb``) is then routed globally and timed at FF alone with
the functional constraints, and each buffer is charged to the pin with the
worst hold slack there, which is the slack before the repair. Clock
arrivals are the early arrival at the launch's clock pin and the late
arrival at the capture's, both with the OCV derates and without the credit
for the common path. The count and its negative case (a hold buffer put in
front of a clock pin, which must fail) are in ``compact/hold.mk``.

.. code-block:: text

   by kind of launch
   group                                                      buffers  pins    slack   launch  capture     skew
   flop                                                          1008   445      6.0    232.7    277.4     44.7
   pins by the buffers charged to them: 1 64, 2 247, 3 108, 4 19, 5 5, 6+ 2
   buffers by cell: BUFx2_ASAP7_75t_L 5, HB1xp67_ASAP7_75t_L 717, HB2xp67_ASAP7_75t_L 165, HB3xp67_ASAP7_75t_L 75, HB4xp67_ASAP7_75t_L 46
   PASS register_hold_count 1008 of 1008 register-class hold buffers charged to 445 register pins

.. list-table:: Register-class hold buffers of run 59 by launch (FF, ps)
   :header-rows: 1

   * - Launch
     - Capture
     - Buffers
     - Pins
     - Slack before repair
     - Launch clock
     - Capture clock
   * - ``u_pipe.g_update_buffer[n].word[n]``
     - ``u_pipe.update_register``
     - 417
     - 186
     - -1.9
     - 233.2
     - 275.3
   * - ``u_dma.fill_data``
     - ``u_tracker.g_entry[n].record_word``
     - 200
     - 87
     - +13.0
     - 233.2
     - 286.6
   * - ``u_pipe.g_store[n].word[n]``
     - ``u_pipe.response_register``
     - 155
     - 84
     - +14.3
     - 235.9
     - 272.1
   * - ``u_csr.base_high`` and ``base_low``
     - ``u_dma.base_high_next``, ``read_address``, ``write_address``
     - 133
     - 40
     - +6.7
     - 221.0
     - 278.7
   * - ``u_pipe.stage3_tag``
     - ``u_pipe.g_store[n].word[n]``
     - 68
     - 28
     - +4.8
     - 231.5
     - 274.3
   * - other pipeline registers
     - pipeline, tracker and migration registers
     - 35
     - 20
     - +14.3
     - 237.9
     - 280.9
   * - All
     -
     - 1,008
     - 445
     - +6.0
     - 232.7
     - 277.4

No buffer of the class has an SRAM at its launch. Every path from an SRAM
had at least +61.5 ps of hold at FF before the repair (run 59's tree layout
after a global route, both corners), so moving the SRAMs' clock acts on
this class only through the tree around them, which agrees with trial AG
(961).

The capture registers are clocked about 45 ps later than their launches at
FF, late capture against early launch under OCV, before the credit for the
common part of the two clock paths (9.3 ps at ``update_register[42]``, 15.5
ps at ``base_high_next[57]``). That brings the pins close to the 10 ps
margin, at +6.0 ps on average, so that most needed a few picoseconds. After
the repair, on the same estimate of ``5_1_grt.odb``, the pins stand far
past the margin: +36.7 ps on average at the update register, +35.9 ps at
the response register, +56.8 ps at the record words and +76.9 ps at
``base_high_next``. The worst hold path through each of the 1,008 buffers
has at least 20 ps of slack (566 have more than 40 ps), so every pin could
lose its smallest buffer and still meet the margin.

The cause is the repair itself. The layout tool's hold repair keeps slack
in hand at ends that already meet the margin, and pads them further. The
stage's hold repair was replayed alone on run 59's tree layout (both
corners, with the stage's ``repair_design`` and route before it and without
the setup repair, input padding and route after it), with these counts by
class, the tree stage's 96 buffers included:

.. list-table:: Replays of the hold repair on run 59's tree layout
   :header-rows: 1

   * - Repair
     - Buffers inserted
     - Macro
     - Scan
     - Port
     - Register
     - Worst hold (ps)
   * - As in run 59 (HB1 to HB4, 10 ps)
     - 2,922
     - 43
     - 576
     - 1,245
     - 1,154
     - +10.2
   * - HB2 to HB4
     - 2,444
     - 38
     - 534
     - 1,049
     - 919
     - +10.2
   * - HB4 alone
     - 2,430
     - 25
     - 495
     - 1,098
     - 908
     - +10.2
   * - Margin 0 ps
     - 3,020
     - 43
     - 664
     - 1,142
     - 1,267
     - +9.6
   * - Up to the margin, 10 ps
     - 1,019
     - 1
     - 270
     - 548
     - 296
     - +10.0
   * - Up to the margin, 15 ps
     - 1,671
     - 6
     - 728
     - 596
     - 437
     - +15.0
   * - Up to the margin, 20 ps
     - 9,606
     - 10
     - 8,693
     - 616
     - 383
     - +20.0

Larger delay cells save about a fifth of the class, because most pins took
two or three cells, but leave it far over the limit. A smaller margin does
not help, as the padding then brings the ends to about 10 ps by itself.
Padding each end up to the margin and no further takes the class to 296. At
20 ps the scan class grows past its own limit, so that margin was not
tried.

Trials
------

Trial AH pads each end up to the margin and no further (``HOLD_MARGIN_ONLY
= 1``), with the 10 ps margin. Trial AI does the same with a margin of 15
ps (``HOLD_SLACK_MARGIN = 15``), which in the replays left fewer ends
between 10 and 15 ps at FF than run 59's repair (71 against 438). The
switch is read by ``compact/route_repair.tcl`` and the tool's option lies
in ``tools/hold_repair.tcl``. Both trials reproduced run 59's placement and
tree exactly (the same ``3_5_place_dp.odb`` and ``4_1_cts.odb``).

.. list-table:: Trials at global routing
   :header-rows: 1

   * - Figure
     - Run 59
     - Trial AH
     - Trial AI
   * - Into macro pins (limit 700)
     - 37
     - 1
     - 7
   * - Scan shift (limit 1,200)
     - 569
     - 294
     - 736
   * - Port paths (limit 1,500)
     - 1,339
     - 1,119
     - 1,118
   * - Register to register (limit 600)
     - 1,008
     - 287
     - 414
   * - Total (limit 4,000)
     - 2,953
     - 1,701
     - 2,275
   * - Hold repair on global-route parasitics, input padding
     - 2,718, 139
     - 1,019, 586
     - 1,646, 533
   * - Setup SS / hold FF, repair's last estimate
     - +33.4 / +7.3 ps
     - +60.1 / +4.8 ps
     - +19.4 / +8.8 ps
   * - Overflow after the four routes
     - 1, 1, 1, 3
     - 1, 1, 1, 1
     - 1, 1, 1, 2

``make check-hold-buffers`` passes every class and the total in both
trials, and ``make check-overflow`` fails in both by one or two tracks, as
in run 59, which the floorplan leaves. The input padding grows because the
hold repair no longer pads the input paths past its own margin, and the
input padding brings them to 30 ps.

Both trials keep run 59's placement and tree, so their first routes are
run 59's, with one edge one track over in the row gap over the second way
pair (first map). After the last repair, trial AH keeps one edge of the
row gap over the second way pair (x 142 um) and trial AI two, one in the
row gap where it meets the write-back column (x 204 um) and one among the
cells at the ``dma_*`` pins (x 237 um, y 35 um) (second and third
maps, ``flow/scripts/layout_maps.py congestion`` on each run's
``congestion.rpt`` and ``congestion_post_repair.rpt`` over its global-route
layout written as DEF):

.. image:: ../doc/images/compact_hold_first.png
   :width: 400

.. image:: ../doc/images/compact_hold_ah_repaired.png
   :width: 400

.. image:: ../doc/images/compact_hold_ai_repaired.png
   :width: 400

In trial AH the setup repair that follows the hold repair resized 721 cells
at the end, where run 59's resized none, and nine ends fell under run 59's
+7.3 ps, the worst to +4.8 ps on ``u_pipe.g_store[2].word[186]``. Run 59's
worst end went from +7.3 ps on this estimate to +3.1 ps at sign-off, and a
like loss would leave trial AH less than a picosecond. Trial AI ends at
+8.8 ps on the tracker's record words, above run 59. Its worst setup path
is run 59's, from ``dma_bvalid`` to ``write_failed``, which took three HB4
and one HB2 cells of hold padding and stands at +19.4 ps against +47.7 ps
in run 59.

Trial AI was taken on to GDS with ``make compact-final``, whose post-route
stage times the routed layout on its own extraction in both modes at three
corners. It found no end under the stage's 5 ps hold margin and changed
nothing:

.. code-block:: text

   mode   corner    setup_ps  hold_ps  hold setup  slew   cap  worst_hold_endpoint
   func   slow          13.6     23.5     0     0     0     0  u_tracker.g_entry[12].record_word[130]$_DFF_P_/SI
   func   typical      187.2     14.5     0     0     0     0  u_tracker.g_entry[5].record_word[86]$_DFF_P_/SI
   func   fast         277.8      7.2     0     0     0     0  u_migrate.hot_tags[53]$_DFF_P_/SI
   shift  fast        6214.4      7.2     0     0     0     0  u_migrate.hot_tags[53]$_DFF_P_/SI

The same timing of run 59's layout reads +5.4 ps of hold at FF (sign-off
+3.1 ps) and +45.7 ps of setup at SS (sign-off +55.3 ps). The routed layout
of trial AI keeps the hold buffers of its global route stage, class for
class, and detailed routing leaves 82 violations, as in run 59.

The compact takes trial AI's settings, ``HOLD_MARGIN_ONLY = 1`` and
``HOLD_SLACK_MARGIN = 15``. The register class falls from 1,008 to 414 and
the total from 2,953 to 2,275, with more hold in hand at FF and 32 ps less
setup at SS on one input path. Trials AG, AH and AI are the three attempts
at this class. With trial AJ's east band as well, the compact's layout
(run 69, ``runs/compact_release.rst``) keeps every class within its limit.

SRAM clock setting
------------------

``MACRO_CLOCK_ADVANCE`` now gives the buffer stages by which the SRAM clock
pins lead the registers that share their feed. With a repeater the feed is
taken one level higher, because the repeater is a stage on the SRAM side.
Run 59's tree is therefore ``MACRO_CLOCK_ADVANCE = 2``, which the tree
stage reports as two stages ahead, before the tree's repair adds a buffer
on some register branches. With that setting the tree stage gave run 59's
``4_1_cts.odb`` exactly, and the released block's variant, which has no
repeater, gave its own ``4_1_cts.odb`` exactly.

Not checked
-----------

Neither trial was run through the sign-off command, and trial AH was not
taken past global routing. The replays of the hold repair and the timing of
the global-route layouts were made with scripts of the build folder, which
are not part of the flow. The other levels were not run past the tree
stage. The overflow stays open with the floorplan.
