Compact floorplan: row gap and east band
========================================

Run 59's global route left one track over on one gcell edge of the row gap
over the second way pair after each of its first three routes, and its
last route added two edges in the east band: one among the cells at the
``dma_*`` pins and one where the row gap meets the write-back column. The
crossings of the row gap and of the strip beside the ``dma_*`` pins were
counted on run 59's global route, the east band was planned for its logic,
and two floorplans were laid out through global routing and its repairs
(``make compact-grt`` with 4 threads, one after the other). Both start from
the compact's settings (trial AC, run 59).

.. list-table::
   :header-rows: 1

   * - Run
     - Trial
     - Floorplan
   * - 65
     - AJ (``compact/trial_aj.mk``, variant ``c_aj``)
     - the write-back column stacked without its 1 um steps and opened
       level with the row gap, the ECO region shared with the band's logic
   * - 66
     - AK (``compact/trial_ak.mk``, variant ``c_ak``)
     - AJ with the row gap widened by one step of the macro grid, from 4.58
       to 6.74 um

Counts on run 59
----------------

``make compact-crossings`` writes the global-route layout as DEF and counts,
from the route guides of the last route, the nets that cross each gcell
edge of the row gap and of the 10.8 um strip beside the ``dma_*`` pins on
M2, M4 and M6, against the layer's tracks in the gcell after the router's
adjustment:

.. code-block:: text

   row gap: x 41.74 to 205.66 um, y 90.48 to 95.06 um, 7 gcell rows, 287 gcell edges a row
     M2: worst cut at x 139.08 um, 51 nets on 63 tracks (81%)
     M4: worst cut at x 163.02 um, 57 nets on 62 tracks (92%)
     M6: worst cut at x 163.59 um, 42 nets on 56 tracks (75%)
     all: most nets across one cut 140 on 181 tracks (77%)
   east strip, 10.8 um beside the dma pins up to the write-back column's top: x 234.36 to 245.16 um, y 2.16 to 120.88 um
     all: most nets across one cut 1550 on 5362 tracks (29%)

The row gap runs at 77% at its worst cut, above every crossing of the
channel plan. The strip at the pins has tracks to spare across its depth,
and its overflow lay on single gcell edges among cells packed at 72%. The
floorplan check, given the compact's limit of 60%, reads the east strip of
run 59 at 63.8% and fails it. Its east band, without the ECO region's rows,
reads 58.3%.

Plan
----

The band's logic (the DMA master at the pins, the tracker's record
registers and the ends of the migration buffers' read buses) came to about
2,400 um2 of cells, which asks for 4,000 um2 of rows at 60%. Run 59 gave it
4,050 um2, because the ECO region's 1,949 um2 of rows held only the 156
cells of the spare pool: the detailed placer keeps every cell outside a
group out of the group's region. The plan keeps the region's place, size
and 40% cap and places the spare pool in it without a group
(``ECO_REGION_SHARED = 1`` in ``flow/scripts/spares.tcl``), which gives the
band about 6,000 um2 of rows. The write-back column's gap at y 90.64 um
passed only 2.24 um of the row gap's M2 and M4 tracks. Stacked without its
1 um steps and opened level with the row gap (``WRITE_BACK_SPACING = 0``,
``WRITE_BACK_ROW_GAP = 1`` in ``compact/floorplan.tcl``), the column leaves
8.72 um there, from y 86.32 to 95.04 um. AK then tried the wider row gap on
top of that.

Results
-------

The overflow is that of ``make check-overflow`` on each run's
``5_1_grt.log``, the slacks are the repair's last estimates on global-route
parasitics (SS setup, FF hold), the hold buffers are those of ``make
check-hold-buffers`` on ``5_1_grt.odb``, and the densities are those of
``make compact-bands`` on the same layout written as DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 59
     - AJ (run 65)
     - AK (run 66)
   * - Overflow, routes 1 to 4 (tracks)
     - 1, 1, 1, 3
     - 2, 2, 2, 1
     - 1, 1, 1, 6
   * - Setup / hold estimate
     - +33.4 / +7.3 ps
     - +13.4 / +9.5 ps
     - +63.1 / -1.0 ps
   * - Hold buffers: macro, scan, port, register
     - 37, 569, 1,339, 1,008
     - 12, 646, 1,690, 1,239
     - 313, 630, 1,476, 1,258
   * - Hold buffers, total (limit 4,000)
     - 2,953
     - 3,587
     - 3,677
   * - Utilization (limit 68%)
     - 64.1%
     - 64.5%
     - 64.3%
   * - ECO region density (limit 40%)
     - 1.4%
     - 21.2%
     - 21.9%
   * - West band / east band
     - 49.5% / 58.3%
     - 51.3% / 39.9%
     - 50.0% / 40.4%
   * - West / east / north strip
     - 50.4% / 63.8% / 50.0%
     - 52.2% / 46.1% / 51.2%
     - 49.8% / 48.9% / 50.5%
   * - Row gap, most nets across one cut
     - 140 on 181 tracks (77%)
     - 135 on 181 (75%)
     - 210 on 284 (74%)
   * - East strip, most nets across one cut
     - 1,550 on 5,362 (29%)
     - 1,010 on 5,439 (19%)
     - 958 on 5,543 (17%)

In AJ neither of run 59's places overflows: the row gap over the second
pair, the column's gap at the row gap and the cells at the ``dma_*`` pins
are all clear, and every band and strip is within 60%. The first two
routes leave one track over on each of two edges at the block's north edge
above hot way 1's high half and hot way 3's low half (x 89.5 and 109.4 um,
y 180 to 181 um). The third route leaves one at x 89.5, y 181.3 um and one
vertical track in the victim pair's channel at x 188.1, y 102.6 um, and the
last route one edge in the same channel at x 174.4, y 82.1 um. AK's wider
gap took more cells and nets into its rows and kept the same load: its
overflow returned to the row gap over the victim pair's low half (x 161.3
um), and its last route added one-track edges over the victim pair's low
halves and over hot way 0's high half.

.. image:: ../doc/images/compact_fp_59.png
   :width: 400

.. image:: ../doc/images/compact_fp_aj.png
   :width: 400

.. image:: ../doc/images/compact_fp_ak.png
   :width: 400

The maps are ``flow/scripts/layout_maps.py congestion`` over the congestion
reports of the routes of run 59, AJ and AK, one map a run. The placements of
run 59 and AJ at global routing (``flow/scripts/picture.tcl``) show the ECO
region emptied beside the column in run 59 and filled at its cap in AJ:

.. image:: ../doc/images/compact_fp_59_placed.png
   :width: 400

.. image:: ../doc/images/compact_fp_aj_placed.png
   :width: 400

Nets on AJ's edges
------------------

Traced in AJ's global-route layout, the twenty nets on the first route's
edge at x 89.5 um and the sixteen at x 109.4 um are the north row's read
gather (AO32 and AO221 gates along y 180 um from x 76 to 131 um), bits of
the response and update registers that placement put into the north band at
x 83 to 115 um, the response register's paths to the output buffers of
``tcp_rsp_data`` at x 21 to 46 um, and a branch of the clock tree. The third
route's edge beside them carries flag registers (``u_flags``) with their
clock gate and set logic, placed at x 85 to 98 um, and its vertical edge in
the victim channel the write data of the victim high halves, from write
muxes at y 137 to 169 um down to the pins of both rows. The last
route's edge in the victim channel carries two write-data bits of the hot
high halves (``wd_in[111]`` and ``wd_in[127]`` of all four), two clock nets,
the scan enable, and the clock and inputs of the migration buffers' and
update buffers' registers at the channel's north end.

Hold
----

Both trials put more hold buffers on port paths and register paths than
run 59. Counted by the port behind each port buffer (a count made for this
record from the hold check's classes, and no project check), AJ's port
buffers grow on ``tcp_upd_data`` (932 against 681) and ``dma_rdata`` (454
against 402). AK has fewer on the inputs (531 and 114) but 504 on
``dma_wdata`` and 116 on ``dma_araddr``, outputs that had none in run 59.
AJ misses the port limit (1,690 of 1,500) and, as run 59 does, the register
limit (1,239 of 600). AK keeps within the port limit but ends its hold
repair at -1.0 ps.

Conclusion
----------

AJ is the better floorplan. It clears both crossings of the review's
findings, holds every band and strip within 60%, and leaves 1 track at its
last route against 3 in run 59, but still overflows at 2, 2, 2 and 1 tracks
elsewhere and misses the port class of hold buffers. Widening the row gap
(AK) does not lower its load while its rows take cells. Neither trial
closes the overflow check, so the overflow stays open. The compact's
settings take AJ's plan (``WRITE_BACK_SPACING = 0.0``, ``WRITE_BACK_ROW_GAP
= 1``, ``ECO_REGION_SHARED = 1``) and the limit (``BAND_DENSITY_LIMIT =
60``), together with trial AI's hold repair (``runs/compact_hold.rst``). Run
68 laid that hold repair into run 59's east band, and run 69, the compact's
layout, into AJ's. AJ's port and register classes then come within their
limits (``runs/compact_release.rst``).

Not checked
-----------

Neither trial was routed in detail or signed off, and the hold and setup
figures are the repair's estimates on global-route parasitics. The trials
ran with 4 threads and run 59 with 8. The capacity in the crossing counts
comes from the kit's tracks and the router's adjustments, not from the
router's own edge capacities, which are lower where pins and supply vias
take tracks, and its M2 guides include pin access: the count puts 31 (AJ)
to 40 (run 59) M2 edges of the row gap over their tracks, where the router
reports one edge at most. A region without its group
(``ECO_REGION_SHARED``) has no ``eco_spares`` group, which the late change's
ECO stage of the released block needs; no ECO or metal revision was tried
on such a layout.
