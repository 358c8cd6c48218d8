Late change as an ECO
=====================

The late change forwards a double miss's record from the write-back buffer
(specification, section Late change). It is made on the signed-off layout of
the frozen block (run 13) by ``make eco-layout``. The changed RTL is
synthesized again, brought to the frozen layout's scan form, and the frozen
final database takes it on (``flow/scripts/eco_stage.tcl``). The result is
the level ``tellin_cpe_eco``, the released block.

Three layouts of the change decided its form
--------------------------------------------

The first form wrote the forwarded record onto the hot write bus in the
allocation window. The roots of that bus, the last gates before the buffer
trees into the eight hot macros' data pins, lie all over the data block (x
95 to 198 um), far from the write-back macros in the east band. With the 261
selects in the eco region, repair spent 2,589 buffers, setup missed by 180
ps and 3,700 router violations were left. The netlist update alone, without
hand-placed selects, rebuilt the select at every one of the 1,024 macro
pins (2,482 cells).

The second form passes the record through the DMA master's read-data
register (``u_dma.fill_data``, east band), as the plan had placed it. Its
youngest-entry finder in the same cycle as the 64 handle compares missed
setup by 270 ps, from the match handle register in the middle of the block
to ``u_wb.forward_slot``. The third form, signed off here, registers the 64
match bits and a copy of the tail pointer first and runs the finder a cycle
later. The design review table has the three as rows 33, 39 and 40.

The stage
---------

.. code-block:: text

   [INFO FLW-0980] changed netlist in scan form: 16 chains, 79 added flops chained, 0 frozen flops gone
   [INFO FLW-0985] eco: 256 read-data selects behind the port hold buffers, forward register polarity 1 (selects kept 0 and 256, now 256)
   [INFO FLW-0988] eco: 79 added flops on the nearest free-running clock leaf
   [INFO FLW-0983] eco: 1007 new cells, 62 of them on spare gates, 12 drawn into the eco region
   [INFO FLW-0987] eco: 45 hold buffers at 492 register and macro inputs of the change
   [INFO FLW-0991] eco: clock buffer eco_clock_019368 halfway from clkbuf_leaf_79_clk to u_dma.forward_fill$_SDFF_PP0_, 94.5 um
   [INFO FLW-0991] eco: clock buffer eco_clock_119369 halfway from clkbuf_leaf_5_clk to u_migrate.forward_hit$_DFF_P_, 58.104 um
   [INFO FLW-0991] eco: clock buffer eco_clock_219370 halfway from clkbuf_leaf_85_clk to u_migrate.forward_made$_SDFF_PP0_, 95.094 um
   [INFO FLW-0995] eco: clock buffer eco_clock_319371 for the 6 added flops on clkbuf_leaf_40_clk
   [INFO FLW-0989] eco: 2 hold buffers more on extracted wires
   [INFO FLW-0984] eco: 198 cells from repair outside the eco region
   PASS eco_count: 1496 instances added or changed, limit 1500

- The 256 selects of the read-data register are put in by hand at the
  registers' data pins, behind the hold buffers of the ``dma_rdata`` port
  paths. Left to the netlist update they took the data from the ports
  and left 1,399 hold buffers without loads.
- The netlist update adds the rest: the registered match bits, the finder,
  the read-port arbiter, the forward flags and the DMA master's control.
- Added flops hang on the nearest leaf buffer of the free-running clock
  tree. A first version also took leaves behind clock gates, which left the
  forward register clocked only while that gate was open; equivalence and
  gate simulation failed on it.
- New gates of a kind that the spare pool holds take a spare (62).
- New cells stay where the update put them when that is in the east band,
  beside the write-back macros; 12 were drawn into the eco region.
- An added flop whose clock wire from its leaf is longer than 40 um gets a
  clock buffer halfway (three flops, 58 to 95 um: they were drawn into the
  eco region after their leaf was chosen). Added flops whose slow-corner
  clock slew on the estimated wires exceeds 80 ps get one clock buffer at
  their centre (the six ``u_wb.forward_match`` flops on a leaf that also
  drives clock gates and two leaf buffers).
- Repair leaves every frozen cell as it is. Hold is mended only at the
  inputs that the change drives: the frozen paths met hold at sign-off on
  extracted wires, and a margin on this stage's estimate buffered 382 of
  them in a trial (2,052 instances in all).

Instances added or changed
--------------------------

``make check-eco-count`` compares the frozen and the changed final netlists.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
   * - Added
     - 1,125 (256 read-data selects, 79 flip-flops, 47 hold buffers, 4
       clock buffers, the rest the netlist update's logic and repair
       buffers)
   * - Removed (cells the change left without loads)
     - 14
   * - Resized
     - 0
   * - Rewired (256 read-data registers, 62 spare gates taken, the rest
       frozen cells whose inputs the change drives)
     - 357
   * - Total (limit 1,500)
     - 1,496

Added cells lie a median 35.7 um from the nearest write-back macro, 90%
within 90.4 um. The farthest, at 193 um, are repair buffers on long nets of the hot
write path. ``doc/images/eco_cells.png`` shows them in red, with the eco
region in blue: most sit in the east band between the write-back macros and
the ``dma_*`` pins, and only a few in the eco region itself.

.. image:: ../doc/images/eco_cells.png
   :width: 480

Trials that missed the limit, on the way: 4,114 (no hand-placed selects),
3,984 (selects in the eco region), 2,052 (hold margin of 10 ps on frozen
paths), 1,599 and 1,522 (cells drawn into the eco region, added flops left
on the clock nets the update chose), 1,606 and 1,611 (at most four or eight
added flops a clock leaf), 1,694 (frozen cells locked during repair),
1,505 (the flow's full hold margin), 1,809 and 1,781 (every added flop's
leaf chosen again after placement: setup 442 ps short before repair) and
1,590 (only the far flops hung again, 130 hold buffers).

Sign-off
--------

Run 14 (commit b320444, the stage without its own clock buffers) failed one
item, the clock slew at TT: three added flops drawn into the eco region
after their leaf was chosen had 58 to 95 um of clock wire and read up to
73.6 ps against 60 (8 of 14,682 pins over). With those three buffered, a
partial run of the clock and timing checks found six ``u_wb.forward_match``
flops at 67.1 ps on one leaf buffer that also drives clock gates and two
leaf buffers; the fourth clock buffer serves them. The stage of commit
be07633 has both.

Run 15, ``make signoff-command-eco SIGNOFF_FLAGS=--record`` on that layout
(commit be07633), passed every item of the design; its only failures were
the two pending rows of the clock slew, which then had nothing under them
and were removed. Its figures are recorded in ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       pins, pin_order, outline, placement: 0 changes; 1,125 cells added, 14 removed, 0 resized, 17 moved
   PASS  clocks       slew/func/TT 48.281 ps (at most 60), u_wb.forward_match[14]$_DFF_P_/CLK; 0 of 14682 pins over
   PASS  slack        setup/func/SS 0.07334 ns, dma_rvalid to u_dma.u_read_data_gate.u_icg/ENA
                      hold/func/FF 0.001356 ns, u_migrate.forward_hit$_DFF_P_/QN to u_migrate.forward_made$_SDFF_PP0_/SI
   PASS  equiv, rtl, gatesim, bench, coverage, mutants, electrical, ir, drc, lvs, routing, rebuilt
   FAIL  clocks       pending/slew/func/TT, pending/slew/shift/TT: nothing fails under the pending row, remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (run 13)
     - Changed (run 15)
   * - Setup, func SS / TT / FF (ps)
     - +89.4 / +249.4 / +314.1
     - +73.3 / +200.7 / +265.3
   * - Hold, func SS / TT / FF (ps)
     - +24.9 / +17.1 / +8.5
     - +24.5 / +11.7 / +1.4
   * - Clock slew at register pins, TT (ps)
     - 34.8
     - 48.3
   * - Static IR drop VDD / VSS
     - 0.91% / 0.81%
     - 0.91% / 0.81%
   * - Standard-cell area (um2)
     - 10,681
     - 10,817
   * - Power, workload at TT (mW)
     -
     - 115.1
   * - [frozen] figures
     -
     - 1,125 cells added, 14 removed, 0 resized, 17 moved, 3,507 nets
       routed again

The tightest hold path at FF, +1.4 ps, runs between two added flops,
``u_migrate.forward_hit`` to the scan input of ``u_migrate.forward_made``,
which sit on different clock buffers of the change.

The project's checks on the changed layout pass (the checks that ``make
signoff`` runs on the changed block, on commit be07633): scan shift through all 16 chains (912 to 989 flops),
four-state reset on the changed RTL, SLVT share 1.8% of 68,252 cells,
floorplan and scan targets with the M7 reservation (1,517 tracks), the
instance count (1,496) and its negative case (1,501), the LEF abstract check
and its negative case, and the timing models, whose largest difference from
the layout over 24 port checks a corner is 29.2 ps (under 1 ps at outputs,
12 to 29 ps pessimistic at inputs).

The clock report of the changed layout:

.. code-block:: text

   corner   clock       sinks   min_ps  mean_ps   max_ps  skew_ps port_dev macros
   slow     clk         14682    252.3    392.0    446.5    194.2     13.3 364-398
   typical  clk         14682    191.5    292.8    334.4    142.9     12.2 272-297
   fast     clk         14682    157.9    237.5    271.8    113.9     12.1 221-241

Mutants of the changed design
-----------------------------

Run 15 drew 30 mutants of the changed RTL and caught 28, with one proved
equivalent. The survivor was in the youngest-copy finder of the write-back
buffer:

.. code-block:: text

   5,all,survived,,cpe_wb_buffer.sv:188: u_wb.below_tail[49] stuck at 0

The youngest-copy tests placed their copies at entries 4 and 5, 62 and 63,
63 and 0, and 60 to 62, so no forward had its younger copy at entry 49 with
an older one below it. The writeback run now also forwards from two copies
of a handle with the younger one at every ring entry in turn, just below
the tail. With the mutant put into a copy of the changed RTL by hand, the
run fails on the first forward that it changes (the older record returned);
the changed and the frozen design pass it (``make eco-sim``, ``make
eco-sim-frozen``). The writeback run grows from 65,782 to 114,354 cycles.
In the release run 17 the mutant is caught by the writeback run, and the
changed design's mutants stand at 29 of 30 caught with one proved
equivalent, the same as the frozen design's.

Not checked
-----------

Some free-running leaves that the added flops took also feed clock gates
and arrive about 140 ps early, which the clock report shows as 194 ps of
register skew at SS against 36 ps on the frozen block; sign-off judges the
paths and they pass. The clock slew is judged at TT only; at SS two leaves
of the change read about 70 ps. The DRC windows that the sign-off command
did not sample, and the macros beyond their typical-only views.
