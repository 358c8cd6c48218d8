Metal revision
==============

The metal revision (``tellin_cpe_metal``, release 1.1) adds STATUS[2],
STATUS[3] and the revision field PARAMETERS[31:24] to the released block by
changing metal and vias only (Tellin-CPE specification, Metal revision).
``make metal-layout`` builds it on the final database of ``tellin_cpe_eco``.
Run 19 is the layout of commit f0d1add with the sign-off command run on it
whole with ``--record``, with the bench as it stood before commit b01490b. Run 20 is the release run of
all three levels (``runs/release.rst``).

Stage
-----

``flow/scripts/metal_taps.py`` finds the nets that the change taps in the
released netlist by their function, each over every value of the flip-flops
that it depends on, and takes the one with the lowest wiring where several
hold the function. ``flow/scripts/metal_stage.tcl`` then takes spares of the
pool, cuts their inputs from the tie nets, connects them, removes the wiring
of every net whose pins changed and routes those nets alone on M2 to M4,
with every other net held by ``dont_touch`` for the route. It writes
``6_1_fill.odb``, and the stock final stage writes the reports, the DEF and
the GDS. The stage takes 46 s at 8 threads.

.. code-block:: text

   [INFO FLW-0967] metal: 13 spares taken, 26 nets routed again
   cells: 203092 before, 203092 after
   cells added: 0, removed: 0, resized: 0, moved: 0
   spares taken: 13 (AO22x1 3, AOI22x1 3, NAND3x1 7)
   nets added: 13, nets with changed pins: 13, nets routed again with the same pins: 0
   PASS metal_count: 13 spares taken, 13 nets added and 13 repinned, 0 more routed again, no cell added, removed, resized or moved
   PASS metal_count_negative: 0 added, 0 removed, 1 resized, 1 moved

.. list-table::
   :header-rows: 1

   * - Kind
     - Free after release 1.0
     - Taken
     - Use
   * - AO22x1
     - 12
     - 3
     - AND-OR at the D inputs of ``csr_rdata[2]``, ``[3]``, ``[24]``
   * - AOI22x1
     - 12
     - 3
     - two-input NORs of the decode
   * - NAND3x1
     - 12
     - 7
     - decode, two inverters, the AND with the tracker count and its inverter
   * - NOR2x1, INVx2, BUFx2, XOR2x1, OA21x2
     - 10, 11, 12, 12, 1
     - 0
     - not used, as the NOR2 and inverter rows lie 160 um south of the
       register block

The tapped nets are the outputs of ``read_index[1]`` to ``[3]``, the read
multiplexer's decode of ``read_index[9:4]`` = 0 and its copy of
``read_index[0]``, the write-back buffer's full term, the buffered
``live_count[4]`` and the three old D-input nets. The other repinned nets
are the tie nets of the three kinds taken.

Masks
-----

The sign-off command's frozen check compares every layer listed as kept with
the released layout and finds no change:

.. code-block:: text

   PASS  frozen       14 of 14 items passed
   pins, pin_order, outline, base_layers: 0 changes
   layer/V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad: 0 changes

.. list-table::
   :header-rows: 1

   * - Mask
     - Changes because
   * - M1
     - the tie connections of the spare inputs and of the tapped nets' pins
       are drawn again where their wiring is removed
   * - V1
     - every new connection enters a cell pin from M2
   * - M2, V2, M3, V3, M4
     - the new nets and the nets routed again run on them
   * - V4, M5
     - the buffered ``live_count[4]`` net, which the change extends, had two
       M5 segments, and routing it again on M2 to M4 takes them away; no
       other net of the change has wiring above M4

M6 to M9, V5 to V9 and the reserved M7 tracks are as released. A first trial
of the stage, with the other nets free, moved nine neighbours near
(220, 180) um, among them vias to M6 and M7 (Design review, Metal
revision, row 44), so every other net is now held during the route.

Timing
------

Sign-off of run 19, in ns. The worst setup path at every corner is the same
DMA input path as release 1.0's (``dma_rvalid`` to the read data clock gate of
the DMA master), which the change does not touch. At SS its data path is the
same 197.5 ps, and the register clock pin that its port delay counts from
reads 4.0 ps later than in run 17.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, 1.0 changed block (run 17)
     - Setup, metal
     - Hold, 1.0 changed block (run 17)
     - Hold, metal
   * - func SS
     - +0.0733
     - +0.0694
     - +0.0245
     - +0.0245
   * - func TT
     - +0.2007
     - +0.2007
     - +0.0117
     - +0.0117
   * - func FF
     - +0.2653
     - +0.2684
     - +0.0014
     - +0.0014
   * - shift SS / TT / FF
     - +5.66 / +6.04 / +6.25
     - +5.66 / +6.04 / +6.25
     - +0.0245 / +0.0117 / +0.0014
     - +0.0245 / +0.0117 / +0.0014

Hold at FF stays at +1.4 ps on the same path (``u_migrate.forward_hit`` to
the scan input of ``forward_made``), which the change does not touch. The
worst slew is 271 ps at SS on ``spare_NAND3x1_6/B`` (limit 320), the input
that takes the buffered tracker count after about 155 um of wire. Before
the AND moved to the NAND3 nearest that buffer, the same net read 335 ps at
the AO22.

The clock report of the project (``make clock-report`` on the metal
layout) reads the same tree as release 1.0, to 0.1 ps:

.. code-block:: text

   corner   clock       sinks   min_ps  mean_ps   max_ps  skew_ps
   slow     clk         14682    252.4    392.0    446.6    194.2    (1.0: 252.3 392.0 446.5 194.2)
   typical  clk         14682    191.6    292.8    334.5    143.0    (1.0: 142.9)
   fast     clk         14682    158.0    237.5    271.9    113.9    (1.0: 113.9)
   slow     clk_reg       182    372.9    384.8    391.9     19.0    (1.0: 19.0)

The clock slew at TT is 48.3 ps, as in release 1.0, and the port register
skew 27.6 ps at SS.

Routing
-------

The router's incremental route of the changed nets left no violation of its
own. Its final count, 107 Min Step markers on M9 where an obstruction takes
the tracks at the bottom edge of the die, is the one that the release 1.0
ECO stage prints, and the sign-off command's
routing, DRC and LVS checks pass:

.. code-block:: text

   Violations left: 107 Min Step on M9.      (the same line in the 1.0 ECO log)
   PASS  routing      6 of 6 items passed    (0 violations, 0 opens of 70926, 0 shorts)
   PASS  drc          3 of 3 items passed    (258 rules on 120 of 600 windows)
   PASS  lvs          7 of 7 items passed    (0 shorts, 0 of 70928 nets open)

The global-route overflow of 152 tracks in the README is the flow's own
global route of the frozen block. The stage's incremental global route
reports no overflow of its own. ``make metal-overflow`` routes the whole of
each final database again with the flow's layer settings, in a session that
writes nothing:

.. code-block:: text

   eco: [INFO GRT-9038] Overflow: 119 tracks on 118 gcell edges, 0 edges short of tracks.
   metal: [INFO GRT-9038] Overflow: 131 tracks on 131 gcell edges, 0 edges short of tracks.

The 12 more tracks come from the 1,650 um of wire that the change adds
(1,123,370 to 1,125,020 um in the sign-off figures), which runs north from
the eco region to the register block. Where the added edges lie was not
mapped. No edge is short of tracks in either, and detailed routing ends
clean.

Function
--------

Equivalence of the routed netlist with the resynthesized metal RTL and the
RTL check both pass, and the bench passes all its runs on the RTL and in the
sign-off's gate simulation:

.. code-block:: text

   PASS  equiv        6 of 6 items passed    (14682 of 14682 registers' next states proved equal)
   PASS  rtl          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed    (lines 99.33 %, branches 98.52 %)
   PASS  mutants      2 of 2 items passed    (29 of 30, 1 proved equivalent; 20 of 20 in control)

The bench of run 19 still had the status tests as a thirteenth run, which
the specification's limit of twelve runs fails (``design``). They are now
part of the ``csr`` run (commit b01490b), and the release run judges that
form. The figures of run 19 come from the other runs and are unchanged by
the move.

Trials
------

The first form of the stage tapped the free-entry adder's last OR term for
STATUS[3]. Equivalence failed at ``csr_rdata[3]``, because that term is 0
with 8 or 16 free entries as well, and its path missed setup by 191 ps at SS.
A form built from the free state of each of the 16 entries needed 16 taps in
the tracker, 140 um west of the spares, and with the other nets held its
route grew to over 7,000 violations on M2 to M4 and on M2 to M5. The RTL now
takes the top bit of the tracker's live count, one ``clk`` cycle behind the
entries (Tellin-CPE interface, Registers). A further trial with the decode
on the NOR2 and inverter rows broke the slew limit at 17 pins at SS (worst
397 ps), which the north rows cure.

The picture shows the nets of the change in the north-east quarter of the
block, from the eco region beside the write-back macros (bottom right) to the
register block at the north edge (``make metal-picture``):

.. image:: ../doc/images/metal.png
   :width: 480
