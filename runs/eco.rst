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
   [INFO FLW-0989] eco: 2 hold buffers more on extracted wires
   [INFO FLW-0984] eco: 194 cells from repair outside the eco region
   PASS eco_count: 1492 instances added or changed, limit 1500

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
     - 1,121 (256 read-data selects, 79 flip-flops, 47 hold buffers, the
       rest the netlist update's logic and repair buffers)
   * - Removed (cells the change left without loads)
     - 14
   * - Resized
     - 0
   * - Rewired (256 read-data registers, 62 spare gates taken, the rest
       frozen cells whose inputs the change drives)
     - 357
   * - Total (limit 1,500)
     - 1,492

Added cells lie a median 36 um from the nearest write-back macro, 90% within
91 um. The farthest, at 193 um, are repair buffers on long nets of the hot
write path. ``doc/images/eco_cells.png`` shows them in red, with the eco
region in blue: most sit in the east band between the write-back macros and
the ``dma_*`` pins, and only a few in the eco region itself.

.. image:: ../doc/images/eco_cells.png
   :width: 480

Trials that missed the limit, on the way: 4,114 (no hand-placed selects),
3,984 (selects in the eco region), 2,052 (hold margin of 10 ps on frozen
paths), 1,599 and 1,522 (cells drawn into the eco region, added flops left
on the clock nets the update chose), 1,606 and 1,611 (at most four or eight
added flops a clock leaf), 1,694 (frozen cells locked during repair) and
1,505 (the flow's full hold margin).

Sign-off
--------

``make signoff-command-eco SIGNOFF_FLAGS=--record`` on this layout (commit
b320444) fails one item, recorded in ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  equiv, rtl, gatesim, bench, coverage, mutants, slack, electrical, ir, drc, lvs, routing, rebuilt
   FAIL  clocks       11 of 13 items passed
           slew/func/TT 73.605 ps (at most 60), u_migrate.forward_hit$_DFF_P_/CLK; 8 of 14682 pins over
   SIGNOFF FAIL tellin_cpe_eco (not signed off): 29 passed; failed: clocks

The rehung flops load a few leaves beyond their slew. The fix, a limit of
added flops per leaf or a larger leaf buffer, was not run: both limits tried
cost 110 instances of repair. The item stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (run 13)
     - Changed
   * - Setup, func SS / TT / FF (ps)
     - +89.4 / +249.4 / +314.1
     - +72.3 / +196.8 / +265.0
   * - Hold, func SS / TT / FF (ps)
     - +24.9 / +17.1 / +8.5
     - +24.4 / +15.1 / +3.6
   * - Static IR drop VDD / VSS
     - 0.91% / 0.81%
     - 0.91% / 0.81%
   * - Standard-cell area (um2)
     - 10,681
     - 10,816
   * - [frozen] figures
     -
     - 1,121 cells added, 14 removed, 0 resized, 17 moved

The project's checks on the changed layout pass: scan shift through all 16
chains (912 to 989 flops), four-state reset on the changed RTL, SLVT share
1.8%, floorplan and scan targets with the M7 reservation, the instance count
and its negative case, the LEF abstract check and its negative case, and the
timing models, which agree with the layout within 0.5 ps at the outputs and
are 13 to 29 ps pessimistic at the inputs.

Not checked
-----------

Some free-running leaves that the added flops took also feed clock gates
and arrive 140 ps early, which the clock report shows as 180 ps of register
skew at SS; sign-off judges the paths and they pass. The DRC windows that the sign-off command did not sample, and the
macros beyond their typical-only views.
