Speed grade closure
===================

Run 26 is the grade's layout of commit 1994943, made by ``make grade-final``
with 8 threads, and signed off whole with ``--record`` at commit 5f5ae4f,
whose changes since 1994943 touch the checks and comments only:

.. code-block:: text

   SIGNOFF PASS tellin_cpe_1ghz: 30 passed; not applicable: antenna, levels, faults, record

The project's checks of the grade's stage of ``make signoff`` were run on
it one by one before the release run; each passed. Run 27, the release run
(``release.rst``), built the same layout again from a clean checkout.

Timing and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26
     - Release 1.1 (run 19)
   * - Setup slack, func SS / TT / FF
     - +33.3 / +172.3 / +222.1 ps at 1.000 ns
     - +69.4 / +200.7 / +268.4 ps at 1.111 ns
   * - Hold slack, func SS / TT / FF; shift FF
     - +14.2 / +6.1 / +2.8 ps; +2.4 ps
     - +24.5 / +11.7 / +1.4 ps
   * - Register skew SS / TT / FF (clock report)
     - 36.1 / 32.8 / 33.4 ps
     - 194.2 / 142.9 / 113.9 ps (36.2 / 30.7 / 31.3 on the frozen block)
   * - Insertion, mean at SS
     - 403 ps (385 to 421)
     - 392 ps
   * - Port register deviation SS / FF
     - 9.0 / 9.6 ps
     - 13.3 / 12.1 ps
   * - Worst clock slew over the tree SS / TT / FF
     - 157.4 / 103.3 / 93.0 ps, at an SRAM's clock buffer
     - 96.8 / 70.3 / 63.8 ps, at leaf buffers

The worst setup path is the register block's counter increment at +33.3 ps;
the input and output ports and the register bus are all above it. The grade
has no flop of a late change on a free-running leaf, so its skew is the
frozen block's, not the released block's 194 ps. The worst clock slew is at
the input of an SRAM's own clock buffer, which the tree feeds one stage
ahead of the registers over the whole run to the macro; sign-off's limit is
320 ps.

Hold
----

``make check-hold-buffers`` counts 4,500 hold buffers in 68,008 cells
(6.6%), against 6,460 (9.5%) in release 1.0, with a limit of 4,845, a
quarter under release 1.0's count:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 26
     - Release 1.0
   * - Into macro pins
     - 594
     - 1,188
   * - Scan shift
     - 1,990
     - 1,617
   * - Port paths
     - 1,428 (252 of the input padding)
     - 2,839 (1,112 of the port loop)
   * - Register to register
     - 488
     - 816

The macro and register classes fell by half and the port class by half, as
``grade_hold.rst`` describes. The scan class grew: 1,096 of its buffers sit
on scan inputs of the tracker's record registers, which are behind one
clock gate for each entry and come latest on the tree. The FF hold margin is
+2.8 ps in the functional mode and +2.4 ps in shift (release 1.0: +1.4 ps).

Vt, size and power
------------------

The SLVT share is 2.1% of 68,008 cells (``make check-vt``; release 1.0
1.6%). Repair swaps cells to SLVT on the paths that need it, one cone at a
time; no blanket swap was made. Synthesis gives 53,136 cells, 52,948 of them
logic (release 1.1 51,256). Power on the sustained workload is 128.2 mW at
1 GHz, 115.2 mW of it in the SRAMs at their scaled figures, and the static
IR drop 1.17% (8.2 mV); both are estimates, as the SRAMs have typical views
alone.

Global route
------------

The flow's own global route of run 26 starts with 115 tracks of overflow
and ends, after the repairs on its parasitics, with 242 tracks on 204 gcell
edges (194 horizontal, 48 vertical), every edge with free tracks under its
adjustment:

.. image:: ../doc/images/grade_congestion.png
   :width: 480

The edges lie where the gap between the south and north SRAM rows meets the
channel of the victim ways and the east side of the second hot pair, and
along that pair's pin edge in the south row: the mouths through which the
record buses reach the SRAM pins, with M6 the only horizontal signal layer
above the SRAMs. That cause is read from the map; the nets on each edge were
not traced. The adjustments keep 10% of M5 and M6 and 25% of M2 to M4 back
for detailed routing, which then ends with no violation on signal nets. The
overflow was not removed: a different macro placement in the same outline,
the lever left, was not tried.

Hand-off views
--------------

``make handoff-grade`` writes the views; the committed ones in
``views/1ghz/`` equal them (sign-off's ``rebuilt``). The hand-off SDC reads
back in a plain timer with the port slacks of the sign-off form in both
modes at every corner. The models agree with the layout under the SDC's OCV
within 0.8 ps on all 40 port checks of each corner, against a tolerance of
5 ps, and the negative case with one arc moved by 6 ps fails on that row.
``make grade-lef-compare`` compares the abstract with release 1.1's:

.. code-block:: text

   size: 291.32 x 195.32 and 291.32 x 195.32 um, the same
   pins: 1530 and 1530, 0 differ in layer, shape or direction []
   layer             blocked um2  free only in first um2  free only in second um2
   M1        54172.4     54172.4                    0.00                     0.00
   M2        54626.0     54793.0                  222.51                    55.59
   M3        41871.1     42650.8                 6232.13                  5452.44
   M4        50121.0     47797.7                 3696.85                  6020.15
   M5        40053.4     39321.7                 7298.58                  8030.34
   M6        44119.1     42354.4                 5691.33                  7456.02
   M7        47419.0     47419.0                    0.00                     0.00
   M8         5351.5      5351.5                    0.00                     0.00
   M9        26578.7     26578.7                    0.00                     0.00

The size, every pin and the M1, M7, M8 and M9 obstructions are release
1.1's. On M2 to M6 the free patches inside the block, where the abstract
writer leaves room between the block's own wires, differ; the chip's router
reaches them only through the reserved M7 tracks, and the implant layers of
the abstract differ with the cells.
