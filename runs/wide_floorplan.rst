Wide-memory derivative floorplan trials
=======================================

The wide level (``tellin_cpe_wide``) was laid out from its synthesized
netlist (51,256 cells, 13 macros) through placement, the clock tree and
global routing with its repairs, in trials A to Z. Each trial is a settings
file, ``wide/trial_<x>.mk``, whose first comment gives the change and its
reason and which includes the trial that it changes. Each ran as flow
variant ``w_<x>`` (``make grt FLOW_VARIANT=w_<x>
FLOW_CONFIG=wide/trial_<x>.mk`` with the wide's netlist and macro list).
The floorplan is that of ``wide/floorplan.tcl``, and the response and update
registers are placed in regions by ``flow/scripts/register_regions.tcl``.

A trial is judged by the global-route overflow in tracks at the end of its
three full routes in ``5_1_grt.log``: the first route, the route after the
electrical repair (``repair_design``) and the route after the hold, setup
and port repairs. The figure is the router's own at the end of each route,
from its closing count of edges over capacity or, where a route ends clean
and prints none, from the total of its congestion table, as ``make
check-overflow`` reads it. In a route that ends clean, the last of the
per-iteration overflow lines still shows the 1 to 4 tracks left before the
final iteration (K, R, S, T, X and Z), and those figures are not the route's
result.

Channel plan
------------

``make channel-plan`` counts, on a floorplan with its macros placed, the
tracks of each region of the data block against the nets that the plan sends
through it, starting with the column beside each pin edge. On trial X's
floorplan (``FLOW_VARIANT=w_x``) it reads, with the six macros' edges alike:

.. code-block:: text

   tracks per um after the global-route adjustments, M7 with a third reserved: M2 20.8, M3 20.8, M4 15.6, M5 18.8, M6 14.1, M7 9.9
   vertical 49.5, horizontal 50.5, horizontal over the macros 14.1

   region                                  um  tracks   nets  ratio
   edge u_hot_w0 read                    6.50     322    256   1.26  ok    rd_out
   edge u_hot_w0 write                   6.50     322    267   1.20  ok    addr_in+ce_in+clk+wd_in+we_in
   channel u_hot_w0 column              24.35    1205    523   2.30  ok    one edge's nets at any cut
   channel u_vic_w0 column              24.31    1203    523   2.30  ok    one edge's nets at any cut
   row gap and over the rows             6.74    2703   1280   2.11  ok    record buses
   west band, along the tcp pins        67.72    9868    646  15.28  ok    tcp pins entering the band
   east band, along the dma pins        31.23    9868    738  13.37  ok    dma pins entering the band
   north band, along its pins           16.26   12237    144  84.98  ok    register bus, scan and clock pins
   PASS channel_plan: every region has the tracks for its nets

The write edge of a 256x256 carries 267 nets and its read edge 256. At 49.5
vertical tracks per um a 5.5 um strip has 272 tracks for the 267, and the
6.5 um strip of trials W to Z has 322. The channels and the row gap have
about twice the tracks of their nets. The count is of nets across a cut, so
it cannot show where the placer packs cells, and that is where most of the
trials' overflow lay.

Trials
------

The places are read from the congestion report of each route
(``congestion.rpt``, ``congestion_post_recover_power.rpt`` and
``congestion_post_repair.rpt``, where the log's digest matches the file) and
are those of the last route unless another is named, with the tracks over in
parentheses. "Mouth" is where a channel meets the row gap, "strip" the
cell-free strip beside a pin edge, and "second column" the column of hot
ways 2 and 3. The hold buffers are those that the hold repair and then the
setup repair's hold pass report inserting, and the delay cells those put on
input port paths for their hold margin (``FLW-0975``).

.. list-table::
   :header-rows: 1

   * - Run
     - Trial
     - Change
     - Overflow (tracks)
     - Where the overflow sat
     - Hold buffers
     - Delay cells
   * - 71
     - A
     - every column's pins west, the write pins of both rows facing the row
       gap, 18 um register regions
     - 138, 145, 164
     - east side of the response region and the band beside it (109), row
       gap (22), over the victim tags (22), M6 over the data macros (8)
     - 1,545 + 2
     - 808
   * - 72
     - B
     - the victim column mirrored, its pins east
     - 114, 133, 143
     - east side of the response region (89), row gap (30), M6 over the data
       macros (14), over the victim tags (6)
     - 2,998 + 18
     - 931
   * - 73
     - C
     - B with 24 um regions, the west band 50 um and the tags at 30 um, 18 um
       channels
     - 53, 94, 72
     - row gap (35), M6 over the data macros (25), region edge (11)
     - 1,811 + 7
     - 915
   * - 74
     - D
     - C with every column's pins west
     - 33, 41, 59
     - row gap (27), M6 over the data macros (26), region edge (2)
     - 1,851 + 24 + 1
     - 943
   * - 75
     - E
     - D with a 6.72 um row gap and a 2.16 um south channel
     - 65, 100, 102
     - row gap (78), mouth of the second column (11), region edge (7), M6
       (6)
     - 1,836 + 6
     - 839
   * - 76
     - F
     - E with the row gap free of cells
     - 6, 9, 10
     - M6 over hot ways 0 and 3 (5), row gap (2), mouths (2), region edge (1)
     - 2,068 + 7
     - 864
   * - 77
     - G
     - F with 19.5 um channels
     - 18, 16, 21
     - region edge (18), M6, mouth and row gap (3)
     - 1,493 + 11
     - 946
   * - 78
     - H
     - F with 20 um inner channels and 6 um strips
     - 35, 34, 38
     - region edge (22), mouths (9), second column's channel (2), M6 (5)
     - 1,588
     - 908
   * - 79
     - I
     - F with both tag SRAMs under the north edge
     - 228, 218, 250
     - region edges (121), row gap (71), M6 over hot ways 0, 1 and 3 (44),
       mouths (12)
     - 1,977 + 9
     - 855
   * - 80
     - J
     - I with 19.5 um channels
     - 321, 344, 346
     - region edges (214), row gap (75), M6 over hot ways 0 and 1 (57)
     - 1,387 + 2
     - 887
   * - 81
     - K
     - F with 11 um regions
     - 0, 0, 6
     - region edge (2), victim strip (2), second column's channel and mouth
       (2)
     - 1,634 + 2
     - 845
   * - 82
     - L
     - K with the tags under the north edge
     - 12, 15, 17
     - M6 over hot ways 0 and 1 (14), row gap (2), channel (1)
     - 1,737 + 7
     - 609
   * - 83
     - M
     - K with cell-free mouths 4 um deep
     - 3, 1, 1
     - region edge (2) and M6 over hot way 3 (1) after the first route,
       region edge (1) after the others
     - 2,055 + 54
     - 764
   * - 84
     - N
     - M with 13 um regions
     - 130, 138, 138
     - region edge at x 14.2 um (133), channels and M6 (5)
     - 1,794 + 29
     - 855
   * - 85
     - O
     - M with the response register alone in its region
     - 4, 5, 2
     - M6 over hot way 3 (1), mouth of the second column (1)
     - 1,830 + 37
     - 840
   * - 86
     - P
     - O with 8 um regions
     - 1, 2, 4
     - mouths (2), victim channel (1), M6 over hot way 0 (1)
     - 1,769 + 8
     - 864
   * - 87
     - Q
     - P with 19.5 um channels
     - 5, 2, 3
     - M6 over hot ways 0 and 1 (3)
     - 2,123 + 3
     - 894
   * - 88
     - R
     - O with 19.5 um channels
     - 0, 3, 1
     - M6 over hot way 0 and the second column's channel (3) after the
       electrical repair, M6 over hot way 3 (1) at the end
     - 1,762 + 27
     - 838
   * - 89
     - S
     - R with one supply stack in three over the macros
     - 2, 0, 1
     - M6 over hot way 3 and the victim strip (2) after the first route,
       victim channel (1) at the end
     - 2,286 + 3
     - 881
   * - 90
     - T
     - R with one supply stack in four, as the compact
     - 0, 0, 1
     - mouth of the second column (1)
     - 2,361 + 39
     - 889
   * - 91
     - U
     - T with mouths 6 um deep
     - 1, 2, 4
     - north band (3), victim channel (1)
     - 1,681 + 11
     - 820
   * - 92
     - V
     - U with 20.5 um channels, the west band 47 um, the tags 3 um west
     - 1, 1, 2
     - victim strip (2)
     - 1,766 + 4
     - 857
   * - 93
     - W
     - V with 6.5 um strips
     - 2, 3, 2
     - west edge of the second column's strip (1), north band (1)
     - 2,026 + 1
     - 832
   * - 94
     - X
     - W with 21.5 um channels, the west band 44 um, the tags 3 um west
     - 0, 0, 1
     - victim channel (1)
     - 1,865 + 3
     - 883
   * - 95
     - Y
     - X with an 8.64 um row gap (8.88 um on the row grid) from the north
       band
     - 1, 1, 3
     - M6 at hot way 3's pin edge (1), hot way 1's pin edge (1), second
       column's channel (1)
     - 1,619 + 4
     - 823
   * - 96
     - Z
     - X with 200 congestion iterations
     - 0, 0, 1
     - as X
     - as X
     - as X

The repair's last slack estimates on global-route parasitics were +21.7 to
+91.4 ps for setup and -33.9 to +10.3 ps for hold. C, H and Y end below zero
for hold (-33.9, -0.8 and -7.9 ps), and X ends at +81.7 and +8.8 ps.

Z's log is X's route for route. Z was set up when a run of X still had
overflow falling at the first route's 75th iteration. In the run of X now in
the build the first route ends clean at its 15th, so the further iterations
had nothing to do.

Causes and fixes
----------------

The register regions were packed at their east edge. In A, B, G to J and N
the largest share of the overflow lay on one column of gcells inside or just
beside the east edge of the response register region: at x 17.7 to 24.5 um
against an edge at 20.16 um in A and B, at x 24.5 um against 26.16 um in G
to J (with fewer tracks in C to F, where the row gap held more), and at x
14.2 um against 15.16 um in N. The placer packs a region's cells toward the
block. In F, 76 of the region's 1,419 cells (the response register and the
response buffer) lie in its western 12 um and 1,343 in its eastern 12 um,
and the band puts 1,011 more in the 2 um beyond it. Widening the region (C)
did not spread them. At 11 um, about 55% full (K), the first two routes
ended clean and the last had 6 tracks, while 13 um (N) took the edge back to
133. What held was the response register alone in its region (O, 283 cells)
with the response buffer left to the placer. From O on no overflow lies at a
region edge, and narrowing the regions to 8 um (P) gained nothing.

The tags stay on either side of the row gap, the hot tags below it and the
victim tags above, which leaves the registers' buses one opening at the row
gap's level of the west band. Stacking both tags under the north edge to
open the band there (I, J, L) raised the overflow each time: F's 6, 9, 10
became 228, 218, 250 in I, G's 18, 16, 21 became 321, 344, 346 in J, and
K's 0, 0, 6 became 12, 15, 17 in L. In I and J it grew at the region edges,
in the row gap and on M6 over the first column (x 70 to 76 um). In L it lay
on M6 over hot way 0.

The row gap must be free of cells. A to D had a 4.56 um gap with rows in it.
E widened it to 6.72 um, still with rows, and the gap took 78 tracks at the
last route against D's 27. F kept the same gap free of cells and brought the
block to 6, 9, 10. Cell-free mouths 4 um deep (M) took K's last route from 6
to 1 but its first from 0 to 3. Mouths 6 um deep (U) took T's 0, 0, 1 to 1,
2, 4. A gap of 8.88 um taken from the north band (Y) gave 1, 1, 3 against
X's 0, 0, 1, so a wider gap gained nothing.

The strips at 5.5 um had 272 tracks for the 267 nets of a write edge. V,
with 5.5 um strips, left its overflow on vertical tracks in the victim
column's strip (x 177.3 to 178.4 um, at y 71 and 114 um), and K and S had
one or two tracks in the same strip. W widened the strips to 6.5 um (322
tracks), and no later trial overflows on a strip's vertical tracks. W's 2,
3, 2 then lay at the west edge of the second column's strip and in the north
band. X widened the channels by 1 um to keep their cell area (21.5 um, taken
from the west band with the tags 3 um further west) and ends at 0, 0, 1,
with one vertical track (21 on 20) in the victim column's channel at x 175.0
um, y 81.0 um, 1.3 um west of the strip and just below the cell-free mouth.

Over the data macros only M5 to M7 are free for signals, and M6 is the only
horizontal layer (14.1 tracks per um). In C, D, I, J, L and Q a large share
of the overflow was horizontal over the macros. Up to R the wide kept one
supply stack in two along each strap over the macros, so that each pin strip
is fed from nearby, where the compact keeps one in four. The stacks pass
through M5 to M7. With one in two, R still had a track on M6 over hot way 0
after the electrical repair and one over hot way 3 at the end. One in three
(S) gave 2, 0, 1, and one in four (T) gave 0, 0, 1 with nothing over a
macro. The router's M6 resources after blockages rose from 1,089,575 (R) to
1,093,807 (S) and 1,095,739 (T). U to Z keep T's one in four, and after T
only Y left a track on M6, at hot way 3's pin edge.

Compact trial AM (``compact/trial_am.mk``, variant ``c_am``, run 97) took
run 69's floorplan and placed the response register and the update buffer
and register in 11 um regions by the ``tcp_*`` pins, as the wide places them
(283 and 810 cells). Its global route ended at 22, 22, 27, 18 tracks after
the first route, the stock stage's incremental route and the two repair
routes, against run 69's 2, 2, 2, 0. At the last route 11 of the 18 tracks
are horizontal over hot way 0's high half (x 80 to 84 um) and hot way 2's
low half (x 110 um), 71 to 84 um up, where the south row's write data and
address pins lie (45.7 to 90 um). Three more lie in the row gap at x 44 and
80 um. In the compact the pins of a column's two halves face each other
across its channel, and the halves of neighbouring columns stand back to
back, 2.8 um apart. From a region at the west edge the update record must
cross the first column's macros on M6, the only horizontal layer there, to
reach the write pins of the second and third columns. Run 69 left these
registers to the placer, which strewed them along the north band, from where
their nets reach the pins down the channels. In the wide every column has
its pins west, with its channel and strip on that side and its write pins at
the row gap, so the update record can run along the row gap and turn into
each channel at its mouth without crossing a macro.

.. image:: ../doc/images/compact_trial_am_congestion.png
   :width: 400

Trial X and trial Y at their last route, on the placement of each
(``3_place.def``):

.. image:: ../doc/images/wide_trial_x_congestion.png
   :width: 400

.. image:: ../doc/images/wide_trial_y_congestion.png
   :width: 400

After trial Z
-------------

Trials AA and AB went on from trial X's settings with one stack in four
(``wide/config.mk``). The last overflow of X sat on a vertical edge in the
victim column's channel, 1.3 um west of its strip, which every read and
write of the victim column crosses to and from the east band. AA mirrored
the victim column, its pins east toward the migration buffers, and ended
with 1, 1, 4 and 2 tracks. AB widened the victim column's channel by 2 um
instead, taken from the west band, and ended with 0, 0, 1 and 0; its one
track lies on M6 just inside the second hot column's north macro among its
write pins (123.1 to 125.4 um, y 104.9 to 107.2 um). The wide's first layout
and sign-off (run 100) took AB.

Run 100's placed layout then failed the early sign-off's placement check in
CI: 4.05% of the rows lay over 30 um from a tap (limit 2%), the rows of the
row gap, whose taps had been taken out from under its blockage. Three ways
were tried:

* Taps kept under the row gap and the mouths: the detailed placer stops on
  fixed cells under a hard blockage (DPL-0033).
* Soft blockages over the row gap and the mouths, with their taps: the early
  check passed (0.82%), but 453 cells came to lie in the blockages, and the
  floorplan check's keep-outs failed.
* The rows cut out of the row gap (``CUT_ROW_GAP``), as the compact cuts
  its mouths' rows: the early check passed (0.86%). Cutting the mouths' rows
  as well stops the supply grid stage (PDN-0179, channels it cannot repair,
  trial AD).

The wide takes the row gap's rows cut, and its global route then ends with
0, 0, 3 and 2 tracks, with 862 delay cells on input paths. Trial AC placed
the update buffer freely beside the response buffer (the update register
alone in its region), as AB's port class was over its limit; it gave 863
delay cells on input paths and 1, 1, 4 and 3 tracks, so the regions stay.

Trials AE to AG: hold classes
-----------------------------

Run 101 left the port class at 1,774 hold buffers (limit 1,500) and the
macro class at 520 (limit 480), with trial AC as the only attempt on
either. Trials AE to AG went on from the wide's placement (the settings
differ only after it, so each trial's variant was seeded with the wide's
results through placement and ran the clock tree and global routing at 8
threads, about a minute each), and were judged at global route with ``make
check-hold-buffers`` on ``5_1_grt.odb`` and ``make check-overflow``.

The cause was read first, on the wide's ``4_cts.odb`` at FF with the
placement estimates: of 848 input-port endpoints under the ports' 30 ps
hold margin, 552 are the update buffer's registers behind its two clock
gates, at 22 to 23 ps of hold slack before repair; their gates hang on a
leaf of the tree and their registers are clocked 24.6 ps after the mean
arrival that the input budgets count from (217.0 against 192.4 ps on
``tcp_upd_data[100]``), so each took a repair buffer and a padding cell.
The next groups were the DMA read data (156 endpoints, +5.1 ps), the
lookup buffers (59, +12 to +15 ps) and the CSR write data (24, +13.5 ps).

* AE: the update buffer's two clock gates take their clock from the net
  above their leaf buffer (``PORT_GATE_ADVANCE``, ``wide/cts_post.tcl``),
  one stage higher in the tree.
* AF: the SRAM clock buffers fed three stages above the registers
  (``MACRO_CLOCK_ADVANCE``) in place of the compact's two, for the macro
  class.
* AG: both, the settings of ``wide/config.mk``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Macro
     - Scan
     - Port (repair + padding)
     - Register
     - Total
     - Overflow (tracks)
     - Setup / hold slack at global route (ps)
   * - Run 101's settings
     - 520
     - 767
     - 1,774 (927 + 847)
     - 184
     - 3,245
     - 0, 0, 3, 2
     - +49.9 / +0.7
   * - AE
     - 532
     - 751
     - 1,442 (615 + 827)
     - 375
     - 3,100
     - 0, 0, 2, 2
     - +50.3 / +7.8
   * - AF
     - 52
     - 780
     - 1,733 (866 + 867)
     - 233
     - 2,798
     - 1, 1, 3, 1
     - +67.5 / +7.9
   * - AG
     - 54
     - 780
     - 1,391 (547 + 844)
     - 341
     - 2,566
     - 0, 0, 1, 1
     - +48.9 / +11.3

The gate advance moves the update buffer's repair buffers (927 to 615 in
the port class) into the register class (184 to 375), as its registers
now launch earlier into the update pipeline; the register class stays well
under its limit of 600. The padding count barely moves, because each
padded endpoint takes one cell either way. The SRAM advance takes the
macro class from 520 to 52. AG keeps both gains; its routes end with 0, 0,
1 and 1 tracks, at one gcell edge each in the second hot column's channel
(106.0 um, 119.1 um, horizontal) and the victim column's (171.6 um, 115.7
um, vertical), where the router reports free tracks beyond its adjusted
capacity. The wide's layout for release 1.5 takes AG (run 103,
``runs/wide_closure.rst``); that layout, built from its netlist with no
seeded stage, gave the same classes and overflow at global route.

Not run or not checked
----------------------

* Only trial M was routed in detail. Its router left 64 violations after 8
  rounds, all minimum-step markers on ``VSS`` on M9. The other trials stop at
  global routing, with no detailed routing, extraction, sign-off timing or
  DRC.
* The supply drop with one stack in four over the 256x256 (T to Z) was not
  measured. IR per macro was not run on any trial.
* Band and strip densities and power were not read for the trials, nor
  hold buffers by class before trial AE.
* ``make check-overflow`` reports the stock stage's incremental route as
  unread in K, R, T, X and Z, because that route prints nothing when the
  first route ends clean.
* The channel plan was run on trial X's floorplan only.
* Pictures were made of X and Y only. Z's places are X's, and most earlier
  trials' ``3_place.def`` files had been deleted.
