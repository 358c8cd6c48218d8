Speed grade hold
================

The released block carries 6,460 hold buffers, 9.5% of its standard cells,
and the grade's trial (run 21) 5,618. ``make check-hold-buffers`` counts a
layout's hold buffers by the class of path that each sits on: into macro
pins, scan shift, port paths and register to register. A buffer goes to the
class of the endpoints behind its chain, through up to six gate levels where
the chain ends at a gate, and to the port class when its input cone reaches
a data input port within four levels.

Release 1.0
-----------

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0 (``tellin_cpe_eco``)
     - Frozen block (``tellin_cpe``)
   * - Into macro pins
     - 1,188
     - 1,184
   * - Scan shift
     - 1,617
     - 1,578
   * - Port paths
     - 2,839 (1,112 of the port loop)
     - 2,844 (1,113 of the port loop)
   * - Register to register
     - 816
     - 812
   * - Total, share of cells
     - 6,460, 9.5% of 68,252
     - 6,418, 9.6% of 67,141

The causes were read at FF from the released layout, one corner a session,
as slack before and after each class's buffers:

- Port paths. An input port's hold budget counts from the mean clock
  arrival with a minimum delay of 0, and its capture register is clocked
  about 12 ps later, so the median port path started 19 ps short. The tree
  stage then padded every input path to 30 ps on placement estimates
  (PORT_HOLD_MARGIN), four BUFx2 of 11.5 ps each on the median path.
- The repair overshoots. Hold is repaired twice, at the tree on placement
  estimates (3,790 buffers in the frozen block) and again after global
  routing (1,504). In the second, hold was met at its seventh iteration and
  the rest of the buffers only took slack from about +5 to the 10 ps margin.
  On the final timing the median macro and register endpoint would have met
  the margin without its buffers.
- Coarse steps. The cell list bars every cell with ``xp`` in its name, the
  kit's delay cells HB1xp67 to HB4xp67 among them, so repair pads with BUFx2
  and BUFx4 of 12 to 16 ps where most paths need a few.
- Macros. The SRAMs need 50 ps of hold at every corner. Their clock pins are
  fed one buffer stage ahead of the registers, but the stage's own load takes
  most of the advance: their pins arrive 206 to 218 ps against a register
  mean of 218 ps at FF.
- Scan. Scan inputs are driven straight from the previous flop, and the
  late change's flops sit on leaves up to 88 ps later than their chain
  neighbours.

Trials of the hold plan
-----------------------

Run 22 laid the trial's netlist (release 1.1's RTL, commit 9803395) out
again with one change of the hold plan at a time, with 5 to 8 threads. The
counts are by ``make check-hold-buffers``; overflow is the global route's
last, after its repairs. Sign-off was run with ``--only slack,electrical``
where the line says so.

.. list-table::
   :header-rows: 1

   * - Variant
     - Macro
     - Scan
     - Port
     - Register
     - Total
     - Overflow
     - Sign-off
   * - run 21, released plan
     - 1,510
     - 1,721
     - 1,694
     - 693
     - 5,618
     - 306
     - FF hold -0.4 ps on a TCP input
   * - delay cells open to every stage
     - 1,392
     - 1,563
     - 1,150
     - 921
     - 5,026
     - 143
     - not run
   * - hold after global routing only
     - 1,655
     - 1,663
     - 1,153
     - 728
     - 5,199
     - 301
     - not run
   * - both of the above
     - 650
     - 683
     - 391
     - 194
     - 1,918
     - 230
     - slack passes; electrical fails: the tree builder took HB1xp67 for
       clock buffers, one drives an SRAM clock pin at 460 ps of slew, and an
       input lost its port buffer
   * - hold after global routing only, delay cells open from global
       routing on, the stock repair
     - 1,014
     - 1,324
     - 730
     - 671
     - 3,739
     - 301
     - electrical fails: setup repair took delay cells as buffers, one in
       front of 24 fF, and an input lost its port buffer
   * - as above, SRAM clocks two stages ahead
     - 686
     - 1,335
     - 825
     - 726
     - 3,572
     - 323
     - not run; the register insertion grew by 66 ps at SS
   * - hold after global routing only, in an own repair step: hold first
       with the delay cells, then setup and the electrical limits without
       them
     - 516
     - 654
     - 296
     - 162
     - 1,628
     - 474
     - electrical passes; hold fails at 63 endpoints at FF, worst
       -15.8 ps, TCP lookup inputs and scan inputs

The last variant is the grade's plan (``grade/config.mk``,
``grade/route_repair.tcl``). Its misses are input paths, which read about
25 ps less hold slack once extracted than on the global-route estimate,
against 10 ps for the rest, as the released flow had found at the tree. The
plan therefore pads input paths alone to 30 ps after the hold repair, with
HB2xp67 of about 17 ps a step.

The delay cells stay barred everywhere but in hold repair: in the tree, a
delay cell drives a clock pin too weakly, and in setup repair and
``repair_design`` one ends in front of a large load. Clocking the SRAMs two
stages ahead cut the macro class by a third, but it delays the whole tree by
66 ps at SS, which the output ports pay, so it was not taken.

Closure on the grade's RTL
--------------------------

Runs 23 to 26 laid out the grade's own RTL (``grade/rtl.patch``) with that
plan, at 8 threads. Run 23 took an intermediate form of the patch and is
left out of the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Register skew SS
     - Macro
     - Scan
     - Port
     - Register
     - Total
     - Sign-off
   * - 24
     - the plan, with input paths padded to 30 ps after the hold repair
     - 46.7 ps
     - 992
     - 1,481
     - 1,641
     - 1,123
     - 5,237
     - slack passes at every corner; three ``dma_rid`` inputs meet logic
       without a port buffer
   * - 25
     - tree and its repair to 20 ps of skew instead of 30
     - 35.9 ps
     - 784
     - 1,240
     - 781
     - 894
     - 3,699
     - the same three ports; eight input paths miss hold at FF by up to
       8.4 ps
   * - 26
     - port buffers kept through every repair from the floorplan on; input
       paths padded after setup repair and ``repair_design``
     - 36.1 ps
     - 594
     - 1,990
     - 1,428
     - 488
     - 4,500
     - see below

Hold buffers follow the register skew closely: the grade's RTL adds 51
registers, some behind the choice gate, and its first tree came out at 47 ps
of skew at SS, with the tracker's gated record registers latest. With the
tree bounded to 20 ps the count fell by 29% at the same RTL. Between runs 25
and 26 the placement moved with the kept port buffers, and the scan class
rose from 1,240 to 1,990, 1,096 of them on scan inputs of the tracker's
record registers, whose gated leaves come latest. In run 24 the tree stage's
setup repair ran a hold pass of its own on placement estimates (97
endpoints, 261 BUFx2), and the setup repair after global routing added 8
more, so hold is not repaired only once; the layout tool has no switch to
stop those passes.
