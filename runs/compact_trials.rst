Compact derivative trials
=========================

Runs 28 to 56 laid out release 1.1's RTL (the metal revision's copy, as
``make compact-synth`` builds it) in the compact outline at 1.111 ns, each
through placement, the clock tree and the flow's global routing with its
repairs (``make compact-grt`` with a trial's settings file,
``compact/trial_*.mk``, 4 to 8 threads). Synthesis gives 51,458 cells,
14,682 of them registers, and 8,192 um2 of cell area, and its own estimate
met 1.111 ns with 4 ps to spare. Each floorplan was judged at placement and
at global routing, as the specification's channel plan asks. The overflow
figures are those of the overflow check (``make check-overflow``) on each
run's global route log, in tracks after the first route, after the stock
stage's incremental route, after the repair of the electrical limits and
after the hold, setup and port repairs. The slacks are the repair's own last
estimates on global-route parasitics at SS (setup) and FF (hold).

.. list-table::
   :header-rows: 1

   * - Run
     - Trial
     - Floorplan and flow
     - Overflow (tracks)
     - Setup / hold (ps)
   * - 28
     - A
     - release 1.1's data block in the smaller outline: 15 um channels,
       0.4 um halos, south row 4.32 um above the core edge, rows 4.56 um
       apart
     - 101, 101, 119, 153
     - +59.6 / +10.3
   * - 29
     - B
     - the channel plan: 18 um channels, rows cut 4 um deep at the channel
       mouths, rows 1.4 um short of every macro
     - 51, 51, 46, 46
     - +59.5 / -1.7
   * - 30
     - C
     - B with an 8.64 um south channel
     - 88, 88, 83, 86
     - +74.1 / +10.4
   * - 31
     - D
     - B with the south row upside down, so that the read pins of both rows
       face the row gap
     - 15, 15, 18, 19
     - +76.5 / -3.9
   * - 32
     - E
     - D with the south row on the core edge and an 8.32 um row gap
     - 43, 43, 44, 23
     - +58.9 / +10.2
   * - 33
     - F
     - D with no cells in the south channel
     - 7, 7, 7, 16
     - +57.4 / +10.2
   * - 34
     - G
     - F without the cut mouths
     - 37, 37, 45, 96
     - +51.3 / +10.1
   * - 35, 36
     - H, I
     - F with a 6.5 and an 8.64 um row gap (and the SRAM clock buffers
       beside the tree's buffer one stage up)
     - 8, 8, 8, 29 and 4, 4, 6, 26
     - +44.7 / +10.1 and +32.0 / +10.1
   * - 37 to 39
     - J, K, L
     - I with the SRAM clock buffers halfway; J with them fed two stages
       ahead, K with the scan chains grouped by clock gate
     - 9, 9, 8, 24; 6, 6, 6, 26; 3, 3, 5, 57
     - +46.0, +20.1, +37.8 / +10.0, +10.0, +0.1
   * - 40, 41
     - M, N
     - K with a repeater halfway to each SRAM clock buffer, fed three (M)
       or two (N) stages ahead
     - 8, 8, 7, 32 and 6, 6, 6, 25
     - +51.4 / +10.1 and +17.4 / +10.0
   * - 42, 43
     - O, P
     - M with no cells in the row gap, of 8.64 and 4 um
     - 10, 10, 24, 70 and 26, 26, 36, 60
     - +40.4 / +10.0 and +42.6 / +1.7
   * - 44
     - Q
     - M with 20 um channels
     - 14, 14, 13, 17
     - +43.2 / +10.0
   * - 45
     - V
     - M with the north row upside down and the south row upright, a
       4 um row gap
     - 5, 5, 5, 12
     - +40.0 / +10.0
   * - 46, 47
     - W, X
     - V and M with one site of placement padding on each side of every
       cell
     - 2, 2, 6, 12 and 5, 5, 24, 44
     - +67.8 / +10.1 and +33.1 / +9.8
   * - 48, 49
     - Y, Z
     - W and M with the victim pair's channel at 22 um
     - 1, 1, 1, 8 and 15, 15, 14, 17
     - +13.0 / +10.4 and +32.3 / +10.1
   * - 50, 51
     - AA, AB
     - Y with a 6.5 um row gap, with and without the padding
     - 3, 3, 10, 19 and 7, 7, 7, 7
     - +43.0 / +9.6 and +26.8 / +10.0
   * - 52, 53
     - AC, AD
     - Y and AB with 100 congestion iterations in the first route and the
       layout routed again as a whole after each repair
     - 1, 1, 4, 0 and 7, 7, 18, 8
     - +28.7 / +9.3 and +34.5 / +6.2
   * - 54, 55
     - AE, AF
     - AC with no cells in a row gap of 4 and 6.5 um
     - 3, 3, 4, 5 and 3, 3, 4, 5
     - +53.6 / +6.4 and +33.6 / +4.9
   * - 56
     - AG
     - AC with the SRAMs fed two stages ahead
     - 1, 1, 2, 3
     - +29.4 / +7.5

The settings named in a trial's file that were later replaced (the SRAM
clock buffers beside the tree's buffer or halfway, in H to L) are no longer
in the flow scripts; the records of those runs stand as they were made.

Floorplans
----------

Trial A, the released arrangement narrowed to the slot, overflowed along the
south core edge and under the south row, where every read pin of the south
row lies, and at the row gap:

.. image:: ../doc/images/compact_trial_a.png
   :width: 400

Trial B, the plan's 18 um channels with cut mouths, halved it. What was left
lay under the lowest 20 um of the south row's middle pairs. Traced, the nets
there were the hot gather between the first two columns and random logic
that placement had put into the rows of the south channel (pipeline
registers at x 26 um fed from cells at x 114 um, repair buffers), with M2,
M4 and M6 the only horizontal layers under and over the macros:

.. image:: ../doc/images/compact_trial_b.png
   :width: 400

Widening the south channel (C) gave placement more rows there and made it
worse. Turning the south row upside down (D) took the read pins of both rows
to the row gap, so that each column gathers its two ways over a short
distance, and the overflow fell to 15 tracks. Keeping cells out of the south
channel (F) took it to 7:

.. image:: ../doc/images/compact_trial_d.png
   :width: 400

.. image:: ../doc/images/compact_trial_f.png
   :width: 400

In that family the overflow after the repairs stayed at 16 to 70 tracks, in
the row gap over the east half of the second pair and the victim pair's low
half. Traced in M, those edges carry the hot gather from the second column
(gates at x 134 um) to the migration buffers (x 190 to 200 um), the victim
gather, the window records back to the write buses and the tracker's record
registers, which placement had pulled into the row gap:

.. image:: ../doc/images/compact_trial_m.png
   :width: 400

.. image:: ../doc/images/compact_trial_m_repaired.png
   :width: 400

Cutting the row gap's rows (O, P) pushed the gather gates into the channels
and gave vertical overflow there. The third family turns the north row
upside down instead (V), which puts the read pins of the two rows along the
block's south and north edges and the write pins and strobes towards the
middle, so the gathered reads cross in two bands. With one site of padding
(W), a 22 um channel for the victim pair (Y), and 100 congestion iterations
and a whole route after each repair (AC), the first route ends with one
track over on one gcell edge of the row gap over the second pair, the route
after the electrical repair with four, and the route after the hold, setup
and port repairs with none:

.. image:: ../doc/images/compact_trial_ac.png
   :width: 400

Its first-route overflow was still falling at the 30th congestion
iteration in Y, and stopped at one track after 100 in AC. The eighteen nets
on that edge are gather, write-bus and control nets of the second pair in
the row gap. Every trial from D on, from three different arrangements of the
data block, kept between 1 and 70 tracks at one route or another; AC is the
best and is the compact's floorplan. Its overflow stands in the project's
open items.

Hold buffers and clocks
-----------------------

At global routing, hold buffers by class (``make check-hold-buffers``):

.. list-table::
   :header-rows: 1

   * - Trial
     - Macro
     - Scan
     - Port
     - Register
     - Total
   * - I
     - 987
     - 2,428
     - 1,349
     - 714
     - 5,478
   * - K (chains by clock gate)
     - 1,108
     - 671
     - 1,409
     - 503
     - 3,691
   * - J (SRAMs two stages ahead)
     - 748
     - 2,374
     - 1,796
     - 407
     - 5,325
   * - M (repeater, three stages ahead)
     - 339
     - 705
     - 1,431
     - 532
     - 3,007
   * - AC
     - 67
     - 548
     - 1,291
     - 1,120
     - 3,026
   * - AG (AC, two stages ahead)
     - 119
     - 571
     - 1,407
     - 961
     - 3,058

Grouping the chains by clock gate took the scan class from about 2,400 to
about 600. The SRAMs' clock buffers, copied from a leaf buffer and sized
down by repair or hung on the whole run from the tree, read 112 to 287 ps
of slew at SS at their inputs or at the SRAM clock pins in trials F to L. BUFx6f buffers kept from repair, each behind a repeater
halfway along its run and fed three stages ahead, brought every pin of the
tree within 94.5 ps at SS in AC and the macro class to 67. In the third
family the register class doubled. Its buffers sit on the inputs of the
DMA fill data, the update buffers and update register and the response
register, behind the read gather and the port muxes; feeding the SRAMs two
stages ahead (AG) took it only to 961.

The stages named in the trials are the setting (``MACRO_CLOCK_ADVANCE``),
which counts one buffer in front of the SRAM. The repeater adds a second,
so by the present script M and AC clock the SRAMs two buffer stages ahead
of the nearest registers, and AG one.
