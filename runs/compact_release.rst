Compact derivative, release 1.4 layout
======================================

Run 69 is the compact's layout for release 1.4: trial AJ's east band
(``runs/compact_floorplan.rst``) with trial AI's hold repair
(``runs/compact_hold.rst``) and the post-route stage
(``runs/compact_postroute.rst``), ``make compact-final`` at 8 threads on
commit d49bb2e. Run 68 laid the same hold repair and stage into run 59's
east band (``compact/trial_al.mk``, variant ``c_al``) beside it, so that
the two bands could be compared on whole layouts. Both took about three
minutes to GDS. Run 69 was then signed off with ``--record`` (``make
signoff-compact SIGNOFF_FLAGS=--record``, 14 checks at a time, 26 minutes
for the sign-off command), after its hand-off views had been built and
committed (commit ccf2407).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 59 (release 1.3)
     - Run 68 (run 59's east band)
     - Run 69 (the plan's east band)
   * - Overflow after the four routes (tracks)
     - 1, 1, 1, 3
     - 1, 1, 1, 2
     - 2, 2, 2, 0
   * - Hold buffers: macro, scan, port, register
     - 37, 569, 1,339, 1,008
     - 7, 736, 1,118, 414
     - 7, 786, 1,305, 445
   * - Hold buffers, total (limit 4,000)
     - 2,953
     - 2,275
     - 2,543
   * - East band / east strip density (limit 60%)
     - 58.3% / 63.8%
     - 58.1% / 63.2%
     - 39.8% / 45.9%
   * - Post-route stage, setup SS / hold FF before the ECO
     - +45.7 / +5.4 ps
     - +13.6 / +7.2 ps
     - +64.5 / -3.0 ps
   * - Post-route ECO
     - none (run 67)
     - none
     - 13 delay cells, 26 nets routed again
   * - Post-route stage, setup SS / hold FF after the ECO
     - as before
     - as before
     - +64.5 / +5.1 ps
   * - Sign-off setup SS / TT / FF
     - +55.3 / +211.7 / +291.8 ps
     - not run
     - +73.1 / +236.5 / +299.1 ps
   * - Sign-off hold SS / TT / FF
     - +20.3 / +11.4 / +3.1 ps
     - not run
     - +15.9 / +10.0 / +4.3 ps

The counts of run 68 and of run 69 are those of ``make check-overflow``,
``make check-hold-buffers`` on ``6_final.odb`` and ``make check-floorplan``
on the final DEF. Run 68 keeps the east strip over its limit and run 69
does not, and both keep every class of hold buffers within its limit, so
the compact takes run 69. The register class stays at less than half of
run 59's in both bands.

The post-route stage of run 69 found one register endpoint
(``u_pipe.stage1_error``) at -3.0 ps and twelve output ports at +0.9 to
+5 ps in ``shift`` at FF. The ECO round first skipped the ports, which were
then left at +0.9 ps. It now puts the delay cell in front of an output
port's buffer, and the round ended with 13 delay cells and every endpoint
at 5 ps or more by the stage's timing (``dma_wdata[34]`` the worst, +5.1
ps). Sign-off reads +4.3 ps at FF, 0.8 ps under the stage, within the
3.8 ps that the stage's derivation allows. The router's 82 markers
(minimum step on ``VSS``) are the same before and after the round, and
sign-off's DRC is clean.

The sign-off command's verdict and the project's checks:

.. code-block:: text

   SIGNOFF PASS tellin_cpe_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS macro_clock slow: 24 clock pins of 19 macros -72.2 to -40.0 ps from their registers' mean
   PASS tree_slew slow: 19138 pins within 100 ps, register clock pins up to 36.9 ps at u_tracker.issued[5]$_SDFFE_PP0P_/CLK, worst 96.5 ps at clkbuf_leaf_11__016633_/A
   PASS hold_class macro 7 hold buffers (limit 700)
   PASS hold_class scan 786 hold buffers (limit 1200)
   PASS hold_class port 1305 hold buffers (limit 1500)
   PASS hold_class register 445 hold buffers (limit 600)
   PASS hold_buffers 2543 hold buffers in 65203 standard cells (limit 4000)
   FAIL route_overflow: 4 global routes, overflow 2, 2, 2, 0 tracks
   FAIL liberty_ports: largest difference 6.0 ps over 40 port checks a corner, 1 over the 5 ps tolerance

Of the 20 project checks of the compact's summary, 17 passed, the overflow
check read OPEN, and the model check and its failing case read FAIL, as
``signoff/pending`` named them only after this run.

Timing model
------------

The slow timing model reads the setup of ``tcp_lkp_valid`` at 1,063.8 ps
of slack where the layout reads 1,057.8 ps (3.1 ps apart at TT, 1.3 ps at
FF). The layout's worst path from that input runs through the ``CON`` to
``SN`` arc of a full adder (``FAx1``), an arc from one output of the cell
to the other, into ``u_pipe.order_count[0]``. With that arc disabled the
layout reads 1,063.76 ps on the next path, into ``u_pipe.order_count[1]``,
which is the model's figure, so the model writer leaves the arc out. Every
other port check of the three corners agrees within 1.0 ps. The check's
failing case moves the same arc by 6 ps, which cancels the model's own
error, so that case passes where it must fail. Both stand in
``signoff/pending``.

To find other ports so affected, every ``tcp_*``, ``dma_*`` and ``csr_*``
port's worst setup path at SS was timed on each level's final layout, under
the check's constraints, once as it stands and once with the ``CON`` to
``SN`` arcs of every full and half adder disabled (a script of the build
folder, not a project check). On the compact only ``tcp_lkp_valid`` moves
by more than 0.5 ps, of 1,491 ports and 75 adders. On releases 1.0 and 1.1
and on the speed grade no port moves. Hold and the other corners were not
searched in this way.

Edges of run 69
---------------

The global route of run 69 leaves 2, 2, 2 and 0 tracks of overflow after
its four routes (``tools/route_overflow.py`` on ``5_1_grt.log``). The
overflowing gcell edges below come from the congestion report that each
route writes. Each gcell is 0.57 um square. The report sums the layers of
one direction, so it gives no layer. The layer comes from the router's
final congestion table for each route. The first route's table puts one
track on M4 and one on M6, and the report does not say which edge holds
which. The second route is incremental. Its report
(``congestion_post_recover_power.rpt``, rewritten later by the third route)
was the same file as the first route's, so it has the same two edges. The
route guides of the second route show each horizontal edge on the east side
of its gcell, and they carry exactly the 20 and 16 nets that the report
lists.

.. list-table::
   :header-rows: 1

   * - Route
     - Gcell, x and y (um)
     - Edge and layer
     - Capacity / usage
     - Nets on M2, M4, M6
   * - 1 and 2
     - 89.49 to 90.06, 180.12 to 180.69
     - horizontal at x 90.06, M4 or M6
     - 19 / 20
     - 7, 8, 5
   * - 1 and 2
     - 109.44 to 110.01, 180.69 to 181.26
     - horizontal at x 110.01, M4 or M6
     - 15 / 16
     - 6, 6, 4
   * - 3
     - 89.49 to 90.06, 181.26 to 181.83
     - horizontal, M6
     - 20 / 21
     - not saved
   * - 3
     - 188.10 to 188.67, 102.60 to 103.17
     - vertical, M3
     - 27 / 27
     - not saved

The vertical edge reads 27 on 27 although it is one track over. The report
adds the vertical layers, so a spare track on M5 or M7 can hide the track
over on M3. These are
the same four places, with the same net counts on the first route, as trial
AJ's first three routes. The three horizontal edges lie in the north band
just above the north row, whose macros end at y 179.06 um. The edges at
x 90.06 um lie above hot way 1's high half and the edge at x 110.01 um above
hot way 3's low half. The vertical edge lies in the victim pair's channel
against the west side of victim way 1's high half, 7.5 um above the row
gap. The last route leaves no edge over. Its report
(``congestion_post_repair.rpt``) still holds the third route's two edges,
because the router stored no new markers for it and wrote out the old
ones, as its log warns.

The nets were traced in ``4_cts.odb``, which is the netlist of the first
route. The third route's netlist differs from it only by the three buffers
of the design repair in front of it, and one of them drives a net on the
third route's edge. Following buffers and inverters gives each net's source
and loads. The 20 nets on the first route's edge at x 90.06 um are these:

* Three bits of the north row's read gather run from AO32 gates at x 76 to
  78 um to AO221 gates at x 130 to 131 um along y 180 um. Two wide nets
  decoded from the stage-2 hit registers (280 and 92 loads) come from x 32
  to 35 um at y 93 um, west of the row gap, into the same gather gates.
* Seven are bits of the response register. Its bits lie along the north
  band from x 83 to 174 um, and they run either to the output buffers of
  ``tcp_rsp_data`` at x 21 to 46 um (ports on the west edge) or from their
  next-state logic.
* Two bits of the update register run from the update buffers' read mux
  at x 4 to 7 um to register bits at x 114 um. One ``tcp_upd_data`` input
  runs to the update buffers.
* Three nets carry the migration engine's ``choice_handle``. Two bits run to
  the 64 write-back handle registers (``u_wb.g_handle``, x 206 to 231 um),
  and one is a handle compare (OR4 at x 89 um into 15 OA22 gates at x 99
  to 104 um).
* The core reset (346 loads) crosses, with one branch of the clock tree for
  the gated clock of ``u_pipe.g_store[2]``.

The 16 nets on the edge at x 110.01 um are these:

* Two are outputs of flag registers (``u_flags.g_set[182]``, x 109 to
  116 um), each also the next register's scan input. Three are response
  register paths.
* Four ``tcp_upd_data`` inputs run to update buffers at x 156 to 163 um.
  One update register bit runs from the west band to 34 loads at x 120
  to 126 um.
* Four migration nets: ``choice_handle`` into 28 OA211 gates at x 97 to
  120 um, two decodes of its cycle and hot way, and the victim way and tags
  into the write-back handles. One decode of the stage-2 handle has 30 loads.
* One net is the update register's gated clock (22 registers).

The third route's horizontal edge carries 21 nets. Seven belong to the flag
registers of ``u_flags.g_set[126]`` and ``g_set[190]``, placed at x 84 to
98 um: four register outputs that are also scan inputs, the gated clock of
``g_set[190]`` (13 registers) and its enable, and a branch of the scan
enable (``scan_en_tree_0_471``, 15 flag registers). One net is decoded from
the migration engine's choice registers into 13 gates beside them, and one
is a branch of the core reset. The
others are these:

* Three handle-match terms run west from OA22 gates at x 99 to 104 um to
  x 61 to 81 um.
* Four are response register paths.
* Two are update register bits. One of them (``update_register[150]``)
  runs from the west band through the design repair's buffer to 35 loads at
  x 184 to 188 um.
* Three are migration decodes with 95, 61 and 41 loads.

Twenty-five of the 27 nets on the vertical edge are write data of the
victim high halves. Each of these runs from a write mux (AO32, update
register or migration swap buffer) at x 176 to 210 um, y 66 to 169 um,
down to the ``wd_in`` pins on the west edge of both halves (x 188.94 um). The other two are
a write mux's own input inverter at y 103 um and a read-gather term that
runs up the channel from y 100 to 186 um.

The figures come from run 69's files. ``doc/images/compact14_routed.png``
is ``flow/scripts/picture.tcl`` on ``6_final_reserved.def``.
``doc/images/compact14_congestion_first.png`` and
``doc/images/compact14_congestion_third.png`` are ``flow/scripts/layout_maps.py
congestion`` on ``congestion.rpt`` (first route, 2 horizontal edges) and on
``congestion_post_repair.rpt``, over the same DEF. The second map carries
the title of the report after the last repair, but it shows the third
route's two edges for the reason given above.

.. image:: ../doc/images/compact14_routed.png
   :width: 400

.. image:: ../doc/images/compact14_congestion_first.png
   :width: 400

.. image:: ../doc/images/compact14_congestion_third.png
   :width: 400

The router's capacity of each layer on these edges was not read, so the
first route's tracks over on M4 and M6 are not assigned to either edge. The
third route's guides are not saved (``route.guide`` is the second route's),
so its edges have no count by layer. The nets were traced on connectivity
alone, with no timing.
