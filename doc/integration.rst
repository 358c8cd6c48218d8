Integration notes
=================

Tellin-CPE is delivered as one hardened block, ``tellin_cpe``, placed twice on
the chip, once per NIC port. Release 1.0 is the design after the late change
(``tellin_cpe_eco`` in the sign-off configurations). Release 1.1 is its metal
revision (``tellin_cpe_metal``), which changes metal and vias only. Both have
the cell and port names of ``tellin_cpe``. Ports, formats and registers are
specified in Tellin-CPE interface, and the structure in Tellin-CPE
specification.

Outline and pins
----------------

The die is 291.32 x 195.32 um with the core 2.16 um inside it on each side.
Pins are spread over their edges and stay where the frozen layout put them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - West
     - ``tcp_*``, 646
     - M4 and M6
   * - East
     - ``dma_*``, 738
     - M4 and M6
   * - North
     - ``csr_*``, ``clk``, ``clk_reg_en``, ``rst_n``, ``csr_rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``, 144
     - M5
   * - Supplies
     - ``VDD`` and ``VSS``, straps over the whole core
     - M9

The block may be placed unrotated or mirrored about its vertical axis, so
that each instance faces its TCP engine. The tracks that the chip's packet
bus uses on M7 then stay on the chip's track grid only if the mirrored copy
is placed on an M7 track, as ``place_macro`` does.

Clocks
------

Both instances take the chip's 900 MHz core clock on ``clk``. The register
clock is made inside the block by a clock gate that ``clk_reg_en`` opens. The
chip's clock controller must drive ``clk_reg_en`` high in every other ``clk``
cycle, from a flip-flop on ``clk``, and the AXI4-Lite master of the register
bus must be clocked by ``clk`` gated with the same enable, so that master and
block share the ``clk_reg`` edges. Because the block keeps no phase
flip-flop, both instances and the register bus share one phase by
construction. Inside the block the clock reaches the registers 352 ps after
the ``clk`` pin at SS (mean, run 15), and the timing models carry that
latency.

In scan shift, ``clk`` carries the 100 MHz shift clock and ``test_mode`` and
``scan_en`` are high. All clock gates are then open and the register clock
equals ``clk``.

Resets
------

``rst_n`` resets the core and ``csr_rst_n`` the register interface. Each is
synchronized inside the block. The chip reset is both resets at once,
overlapping by at least 8 ``clk_reg`` cycles. It must also reset the host
side of the DMA port (the top-level pipeline flip-flops and the host
interface), because the DMA bookkeeping of the block is cleared with it. Two
resets that overlap must overlap by that time. ``rst_n`` alone can be used at
any time, because the block then finishes or drops its outstanding AXI
transfers itself. At power-up ``clk`` runs and ``clk_reg_en`` toggles while
both resets are held low together for the chip reset time. They may then be
released in either order.

Port budgets
------------

Input and output delays are counted from the mean clock arrival at the
block's port registers, as the sign-off command times them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - What the neighbour must do
   * - ``tcp_*``
     - 445 ps of the 1,111 ps period, in and out
     - the TCP engines sit next to the block and register their side
   * - ``dma_*``
     - 555 ps, in and out
     - the host interface sits across the die behind top-level pipeline
       flip-flops, which must be placed to meet the rest
   * - ``csr_*``
     - 1,000 ps of the 2,222 ps register period
     - the register bus master is clocked by ``clk_reg``'s edges
   * - ``clk_reg_en``
     - 555 ps on ``clk``
     - driven from a flip-flop of the chip's clock controller

Handshake rules
---------------

- ``tcp_rsp_ready`` must not wait for ``tcp_upd_ready`` or ``tcp_lkp_ready``.
  Requests issue in acceptance order, so an update can wait behind a lookup
  that waits for room in the response buffer.
- ``dma_bready`` is high outside the chip reset. ``dma_rready`` is high
  outside the chip reset except for one cycle at each forward from the
  write-back buffer, in which the block takes the forwarded record into its
  read-data register. The host may answer reads out of order across IDs and
  must keep write responses in order (one ID).

Scan
----

Full scan has 16 chains, ``scan_in[k]`` to ``scan_out[k]``, of 912 to 989
flip-flops (the late change added 79 flip-flops to one chain). ``scan_en``
and ``test_mode`` are high in shift mode and low in function. Every chain is
shifted through by the project's scan check on the routed netlist. Chains
start on ``clk_reg`` flip-flops where a chain holds both clocks, so the one
crossing in a chain launches on the later clock.

Power
-----

``VDD`` and ``VSS`` are M9 straps 1.6 um wide across the core, alternating
every 3.264 um, with an M8 mesh below them. The static IR drop inside the
block is at most 3% of the supply with the block fed at its M9 pins, and 0.91%
was measured (runs 13 and 15), so the chip's share of the drop comes on top.
The chip's grid must feed the M9 straps from above on every strap.

Reserved M7 tracks
------------------

One M7 track in three, starting with the second track of the M7 grid, is
free over the whole block for the chip's MAC-to-host packet bus (1,517
tracks). The block has routing blockages on them and no power via on them,
and the LEF abstract obstructs M7 between them and leaves them free. Each
obstruction stops 0.032 um, one M7 spacing, short of a minimum-width wire on
a reserved track and carries DESIGNRULEWIDTH 0.032, so the free gap around
each track is 0.096 um. The chip may route straight over the block on those
tracks.

Views
-----

``make handoff`` writes the views of the released block to
``build/handoff/``: the GDS, the routed netlist, the SPEF for each corner,
the SDC of both modes without driving cells, a Liberty timing model for each
of the slow, typical and fast corners, and the LEF abstract. The LEF, the
Liberty models and the SDC are also committed in ``views/``, and sign-off
compares them with the rebuilt ones. Each timing model is written in a
session with only its corner loaded, from the SDC without driving cells, so
that the fast model keeps the fast clock-to-output. The kit has one set of
extraction rules, so the three SPEF files carry the same parasitics. The
model writer folds the SDC's 5% OCV into the setup and hold arcs of the
inputs and into the clock's period and pulse width, and leaves the
clock-to-output arcs nominal for the chip's timer to derate. On 20 port
paths the models agree with the block's own timing under the same OCV
within 0.8 ps at every corner (``make check-liberty`` with
``LIBERTY_DERATE_PCT=5``). Timed without OCV, the block reads 12 to 29 ps
more input slack than the models, which is the OCV the arcs carry and no
pessimism of the models. The released views are therefore not issued again.

Constraints
-----------

The two SDC files stand alone. They source no other file and read no
environment variable or procedure, so a timer can read them with the
hand-off netlist and SPEF and nothing else. ``make handoff`` writes them
from the final layout with ``flow/scripts/handoff_sdc.tcl``. Each holds its
mode's clocks (with the generated ``clk_reg`` in the functional mode), the
clock uncertainty, the 5% derates and the 10% derates of the macros, the
5 fF output loads, the case analysis, the port delays of each interface and
the reset exceptions with their reasons. In the functional SDC ``scan_en``
and ``test_mode`` are held at 0, and in the shift SDC both are held at 1.
The clocks are propagated. Driving cells are left to the chip.

The port delays count from the mean clock arrival at the block's registers,
as the sign-off constraints do. Because that latency differs by corner, the
files do not add it to the numbers but name the clock pin of one register
whose arrival is nearest the mean at the slow, typical and fast corners
(``-reference_pin``). On the released layout it is within 0.22 ps of the
mean for ``clk``, 0.49 ps for ``clk_reg`` and 0.59 ps for ``clk_shift``. In
the shift SDC the register is one that the clock tree reaches through
buffers alone, because timers differ on the arcs of a clock gate that
``scan_en`` holds open. The register is chosen again whenever the views are
built, so the names in the files follow the layout.

Release 1.1
-----------

For the chip, release 1.1 changes the register map and nothing at the pins.
STATUS[2] and STATUS[3] report a full write-back buffer and a full tracker,
and PARAMETERS[31:24] reads the revision, 0x01 (Tellin-CPE interface,
Registers). Software must mask each field of PARAMETERS and OCCUPANCY. It
also bounds a lookup's wait under a stream of later misses, which release
1.0 does not (Tellin-CPE interface, Request handshakes).

``tellin_cpe_metal`` is laid out afresh from its own netlist. The outline,
the pins with their layers, shapes and order, the macro placement, the M8
and M9 grid and the reserved M7 tracks are those of release 1.0. The cells,
scan chains, clock tree and M1 to M7 wiring are new. ``make handoff`` writes
its views to ``build/handoff_metal/``, and ``views/metal/`` holds its LEF,
Liberty and SDC. The LEF has release 1.0's size and pins and differs in the
obstructions of M1 to M6 inside the block. The Liberty models and the SDC
files are written again from the new layout.

Speed grade
-----------

Release 1.2 adds the 1 GHz speed grade, ``tellin_cpe_1ghz``, as a second
part that either instance can take. Its function at the ports is release
1.1's, cycle for cycle (Tellin-CPE interface, Speed grade). For the chip it
changes the clocks and nothing at the pins:

- ``clk`` runs at 1.000 ns. ``clk_reg_en`` is still high in every other
  cycle, so ``clk_reg`` and the AXI4-Lite master of the register bus run at
  500 MHz.
- The port budgets stay in picoseconds: 445 ps of the neighbouring TCP
  engine, 555 ps of the DMA path and 555 ps of ``clk_reg_en``, and 1,000 ps
  of the register bus's 2,000. The chip's side of each must meet those
  figures at the faster clock.
- The outline, every pin with its layer, shape, position and order, the
  reserved M7 tracks and the M8 and M9 grid are release 1.1's. The LEF
  abstract has the same size, the same 1,530 pins and the same M1, M7, M8
  and M9 obstructions. On M2 to M6 the free patches inside the block differ,
  as its cells and wires are placed anew (``make grade-lef-compare``).
- ``make handoff`` writes the grade's views to ``build/handoff_1ghz/``, and
  ``views/1ghz/`` holds its LEF, Liberty and SDC. The SDC has the 1.000 ns
  clock and the reset bounds of 1,000 and 2,000 ps.

Compact derivative
------------------

The compact derivative, ``tellin_cpe_compact``, is the 900 MHz part for a
chip whose slot is narrower. Its function at the ports is release 1.1's,
cycle for cycle, and PARAMETERS[31:24] reads 0x01 as in release 1.1
(Tellin-CPE interface, Compact derivative). The clocks, resets, handshake
rules, port budgets and scan pins are those given above. For the chip it
differs as follows:

- The die is 247.32 x 195.32 um, with the core 2.16 um inside it on each
  side, and takes a slot 44 um narrower than release 1.1's. It may be
  placed unrotated or mirrored on the same terms as the released block.
- The ``tcp_*`` pins on the west edge and the ``dma_*`` pins on the east
  edge keep release 1.1's heights, layers and order, so the buses of the
  TCP engines and of the host interface's pipeline flip-flops line up as
  they do with the released block. ``make check-pins`` holds them to the
  pins of release 1.1's committed LEF abstract.
- The 144 north pins keep M5, their shape and their order from west to
  east, but not release 1.1's pitch. At that pitch the row would span about
  285 um, more than the compact's die is wide, so the pins are spread evenly
  over the narrower edge instead. They lie 1.680 or 1.728 um apart (35 or 36
  M5 tracks), from x 2.988 to 244.332 um, where release 1.1's lie 1.968 or
  2.016 um apart from x 3.180 to 288.108 um. The chip's routes to the
  register bus, the clock, the resets and the scan pins must be planned to
  the compact's abstract. ``make check-pins`` holds their order and an
  even spread, with no step more than one track (0.048 um) off the median
  step, as in release 1.1, and prints both pitches.
- One M7 track in three is reserved over the whole outline, starting with
  the second track of the M7 grid, as in the released block. The grid
  starts at the same point of the die, so the packet bus's tracks fall on
  the same chip tracks over both parts. Over the narrower die these are
  1,288 tracks, and the LEF abstract leaves them free.
- ``VDD`` and ``VSS`` come from the same grid settings as the released
  block, with M9 straps 1.6 um wide alternating every 3.264 um over an M8
  mesh. Every strap lies at the same x from the west die edge as one of
  release 1.1's, with its width and, within 0.031 um, its length. ``VSS``
  starts at x 4.560 um and ``VDD`` at x 7.824 um, each with a pitch of
  6.528 um. The compact has 37 straps of each net, release 1.1 has 43 of
  ``VDD`` and 44 of ``VSS``, and the six and seven that would not fit in
  the compact's die are left out. An unrotated compact is therefore fed at
  the same chip positions as the released block over its width.
- Measured from the east die edge the straps are not where release 1.1's
  are, because 44 um is not a whole number of pitches. The nearest ``VDD``
  strap lies 2.888 um and the nearest ``VSS`` strap 6.152 um inside the east
  edge, against 7.720 and 4.456 um in release 1.1. The chip's grid over a
  mirrored compact must be planned to the compact's abstract. ``make
  check-pins`` holds every strap's net, layer, width, x and length to release
  1.1's abstract and prints the strap counts and these distances.
- The clock tree is built afresh, so the clock's latency to the registers
  is not release 1.1's. The compact's Liberty models carry it.
- A spare-gate pool of release 1.0's kinds stands beside the write-back
  macros, so that later revisions can be made in metal alone, as for the
  released block. Its ECO region is shared with the logic around it, so
  the pool has no group of its own. The metal-revision stage finds the
  spares by name and region: a dry run on the compact's final database
  finds all 144, twelve of each kind, and changes nothing (``make
  compact-spares-dry-run``).
- The model writer leaves out the arc between the two outputs of a full
  adder, which lies on the worst setup path of ``tcp_lkp_valid``. The
  view script times every port again after writing a model and carries
  the slack that the layout loses on such an arc into the port's model arc
  (6.00 ps at SS, 3.13 ps at TT and 1.35 ps at FF). Searched over every
  port at the three corners, setup and hold, the compact's models are then
  at most 0.02 ps better than its layout (``make liberty-arc-search``).

``make handoff-compact`` writes the compact's views to
``build/handoff_compact/``: the GDS, the LEF abstract, the routed netlist,
the SPEF for each corner, a Liberty timing model for each of the slow,
typical and fast corners, each written in a separate session, and the SDC
of both modes. ``views/compact/`` holds its LEF, Liberty and SDC. The SDC
files carry the released functional and shift constraints. They stand alone,
as described in Constraints, and name reference registers of the compact's
layout. The compact's figures against its targets are given in Tellin-CPE,
Targets and results.

Wide-memory derivative
----------------------

The wide-memory derivative, ``tellin_cpe_wide``, is a drop-in part for the
compact's slot. Its function at the ports is release 1.1's, cycle for
cycle, and PARAMETERS[31:24] reads 0x01. The clocks, resets, handshake
rules, port budgets and scan pins are those given above. For the chip it
differs from the compact as follows:

- The die, the core, every pin with its layer, shape, position and order,
  the reserved M7 tracks and the M9 straps are the compact's. ``make
  check-pins`` holds the wide's final layout to the compact's committed
  LEF abstract, the north pins to their x as well, so the chip's routes to
  either part are the same.
- Inside the block the data SRAMs are 256x256, one a way, 13 macros in
  all, and the clock tree, the cells and their wires are laid out afresh.
  The LEF abstract has the compact's size and pins, and its obstructions
  on M2 to M6 differ.
- The clock's latency to the registers is not the compact's. The wide's
  Liberty models carry it. The update buffer's registers, which capture
  ``tcp_upd_data``, are clocked one tree stage earlier than the tree
  builder places them, and the SRAMs one stage earlier than in the
  compact, both for hold (specification, Wide-memory derivative). The
  sign-off command's port skew figure is 38.2 ps (run 103; 16.9 ps in
  run 101).
- The spare pool stands beside the write-back macros in an ECO region
  shared with the logic around it, as in the compact. A dry run of the
  metal-revision stage finds all 144 spares, twelve of each kind, and
  changes nothing (``make wide-spares-dry-run``).
- Power on the sustained workload rests on the kit's placeholder macro
  views, which draw the same clock energy for every size. The saving
  against the compact is theirs, and a real 256x256 would save less.
- The timing models were searched over every port at SS, TT and FF,
  setup and hold, against the layout (``make liberty-arc-search``). No
  port's worst path takes an arc between two outputs of a cell. The
  models read no port more than 0.01 ps better than the layout, and at
  most 0.95 ps worse (setup of ``tcp_rsp_data[265]`` at SS).

.. list-table:: Model errors of the wide, model slack less layout slack (run 103)
   :header-rows: 1

   * - Corner
     - Check
     - Most optimistic
     - Most pessimistic
   * - SS
     - setup
     - +0.01 ps, ``scan_in[0]``
     - -0.95 ps, ``tcp_rsp_data[265]``
   * - SS
     - hold
     - +0.01 ps, ``dma_araddr[10]``
     - -0.01 ps, ``dma_araddr[20]``
   * - TT
     - setup
     - +0.01 ps, ``dma_rdata[125]``
     - -0.58 ps, ``tcp_rsp_data[151]``
   * - TT
     - hold
     - +0.01 ps, ``dma_araddr[54]``
     - -0.01 ps, ``csr_rdata[18]``
   * - FF
     - setup
     - +0.01 ps, ``dma_rdata[137]``
     - -0.52 ps, ``tcp_rsp_data[87]``
   * - FF
     - hold
     - +0.01 ps, ``tcp_rsp_data[117]``
     - -0.03 ps, ``dma_wdata[122]``

Of the 1,525 ports, 1,394 are timed in both views, ``scan_en`` and
``test_mode`` in the layout alone, and 129 tied or unused bits in neither.
``make handoff-wide`` writes the wide's views to ``build/handoff_wide/``:
the GDS, the LEF abstract, the routed netlist, the SPEF for each corner,
a Liberty model for each corner, each written in a session of its own, and
the SDC of both modes. ``views/wide/`` holds its LEF, Liberty and SDC, and
sign-off holds the netlist, SPEF and GDS copies to the final layout.


Not modelled
------------

- The SRAM and register-file macros have typical-only views. Their timing at
  the slow and fast corners, and every figure that rests on it, is an
  estimate.
- DRC is judged on the windows that the sign-off command samples, not on the
  whole block.
- The IR drop is computed with the block fed at its M9 pins, not at the
  chip's bumps.
- Crosstalk is not analysed.
