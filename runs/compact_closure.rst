Compact derivative closure
==========================

The compact's layout takes trial AC's floorplan and flow settings
(``compact_trials.rst``). Each run below is ``make compact-final`` with 8
threads, then the whole sign-off command on its layout.

Run 57
------

Commit 763531e. Every item of the sign-off command passed except three:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 260 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: dma_rdata[37], dma_rdata[45], dma_rdata[49]
   SIGNOFF FAIL tellin_cpe_compact (not signed off): 27 passed; failed: electrical, rebuilt, record; not applicable: frozen, antenna, levels, faults

``rebuilt`` and ``record`` had nothing to compare yet, as the views were not
committed and the figures not recorded. The three inputs' own buffers had
been rebuilt into the AND-OR gates behind them by the setup repair after
the clock tree, although ``-keep_port_buffers`` was set from the floorplan
on. Setup was +89.0 ps at SS and hold +2.2 ps at FF.

Run 58
------

Commit 4d7f29c holds the ports' buffers (``dont_touch``) through the setup
repairs after the tree and after global routing. The recorded run found
three ``dma_rdata`` inputs in the same state again: placement repair had
turned their buffers into inverters, which the hold did not cover, and the
tree's setup repair rebuilt those. The run was stopped.

Run 59
------

Commit bcfcb23 holds every buffer, inverter and delay cell that stands alone
behind a port as well. Its layout was signed off whole with ``--record``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1307 s
   PASS  rtl          7 of 7 items passed, 1374 s
   SIGNOFF PASS tellin_cpe_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

and the project's checks of the compact's stage of ``make signoff`` were run
on it one by one: each passed except the two that ``signoff/pending`` lists
(the overflow and the register class of hold buffers, below).

Timing and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 59
     - Speed grade (run 26)
     - Release 1.1 (run 19)
   * - Setup slack, func SS / TT / FF
     - +55.3 / +211.7 / +291.8 ps at 1.111 ns
     - +33.3 / +172.3 / +222.1 ps at 1.000 ns
     - +69.4 / +200.7 / +268.4 ps at 1.111 ns
   * - Hold slack, func SS / TT / FF; shift FF
     - +20.3 / +11.4 / +3.1 ps; +3.1 ps
     - +14.2 / +6.1 / +2.8 ps; +2.4 ps
     - +24.5 / +11.7 / +1.4 ps
   * - Register skew SS / TT / FF (clock report)
     - 31.3 / 30.1 / 34.5 ps
     - 36.1 / 32.8 / 33.4 ps
     - 194.2 / 142.9 / 113.9 ps
   * - Insertion, mean at SS
     - 429 ps (414 to 445); SRAMs 344 to 369 ps
     - 403 ps (385 to 421)
     - 392 ps
   * - Port register deviation SS / FF
     - 13.1 / 14.5 ps
     - 9.0 / 9.6 ps
     - 13.3 / 12.1 ps
   * - Worst clock slew over the tree SS / TT / FF
     - 94.5 / 70.7 / 64.1 ps, at tree buffers; registers' clock pins up
       to 44.7 ps at SS
     - 157.4 / 103.3 / 93.0 ps, at an SRAM's clock buffer
     - 96.8 / 70.3 / 63.8 ps, at leaf buffers

The sign-off command's worst endpoints:

.. code-block:: text

   pass setup/func/SS: 0.055328 ns (at least 0), dma_bvalid to write_failed$_DFF_P_/D
   pass output_setup/func/SS: 0.17788 ns (at least 0), u_pipe.response_register[197]$_DFF_P_/QN to tcp_rsp_data[197]
   pass hold/func/FF: 0.003107 ns (at least 0), u_tracker.g_entry[2].record_word[236]$_DFF_P_/QN to u_csr.counter_value[1]$_SDFF_PP0_/SI
   pass output_hold/func/FF: 0.041064 ns (at least 0), u_dma.dma_rready$_DFF_P_/QN to scan_out[15]
   pass setup/shift/SS: 5.5997 ns (at least 0), rst_n to u_migrate.fetch_handle[8]$_DFF_P_/D
   pass hold/shift/FF: 0.003107 ns (at least 0), u_tracker.g_entry[2].record_word[236]$_DFF_P_/QN to u_csr.counter_value[1]$_SDFF_PP0_/SI

The worst setup path at SS is the DMA write response into ``write_failed``
at +55.3 ps. Every pin of the tree, the SRAMs' clock buffers, their
repeaters and the SRAM clock pins included, is within the 100 ps limit at
all three corners (``make clock-report`` with ``TREE_SLEW_LIMIT_PS=100``).
The SRAMs are clocked 45 to 100 ps ahead of the registers at SS. Their two
buffers hang on a net of the tree that reaches the registers through four
or five buffers, so the SRAMs are two to three stages ahead. The setting
names three, and the repeater takes one.

Hold
----

``make check-hold-buffers`` counts 2,953 hold buffers in 64,912 cells
(4.5%), within the total of 4,000, with the limits by class that the
specification set before the first routed run:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 59
     - Limit
     - Speed grade (run 26)
     - Release 1.0
   * - Into macro pins
     - 37
     - 700
     - 594
     - 1,188
   * - Scan shift
     - 569
     - 1,200
     - 1,990
     - 1,617
   * - Port paths
     - 1,339 (132 of the input padding)
     - 1,500
     - 1,428
     - 2,839
   * - Register to register
     - 1,008
     - 600
     - 488
     - 816
   * - Total
     - 2,953
     - 4,000
     - 4,500
     - 6,460

The scan class fell from the grade's 1,990 to 569 with the chains taking the
leaves behind one clock gate as one group: on the grade's own layout that
order took the class from 1,990 to 598 at global routing (1,096 of them had
sat on the tracker's record registers, 155 after; run 60 below), and on
the compact trials from about 2,400 (I) to
about 600 (K). The macro class fell to 37 with the SRAMs clocked two to
three stages ahead. The register class missed its limit: with the north row
upside down its buffers sit on the inputs of the DMA fill data, the update
buffers and register and the response register, behind the read gather and
the port multiplexers, and feeding the SRAMs a stage later (trial AG) took
it only to 961. The miss stands in ``signoff/pending``.

The sign-off FF hold is +3.1 ps in both modes, on a scan input of the
register block behind a tracker record register, after a repair on
global-route parasitics with a 10 ps margin, whose own last estimate was
+7.3 ps. The flow has no timing step after detailed routing (Design review,
row 55), so the whole sign-off run is the first timing of the routed layout.
The margin left is a few picoseconds, as in the speed grade (+2.4 ps), and a
change that loses more than that fails sign-off.

Global route
------------

The overflow check reads 1, 1, 1 and 3 tracks after the four routes of the
global route stage, each edge with free tracks under its adjustment. The
first three sit on one gcell edge of the row gap over the second way pair,
and the last route adds two edges in the east band, between the victim pair
and the ECO region and beside the ``dma_*`` pins, where the tracker's
record registers, the write-bus select and the scan enable tree meet.
Detailed routing then ends with no violation on signal nets; the 82 it
reports are minimum-step markers on ``VSS``, which the sign-off DRC passes.
The overflow stands in ``signoff/pending``.

After the first route and after the last repair:

.. image:: ../doc/images/compact_congestion_first.png
   :width: 400

.. image:: ../doc/images/compact_congestion.png
   :width: 400

Vt, size and power
------------------

The SLVT share is 2.1% of 64,912 cells (``make check-vt``); repair swaps
cells to SLVT on the paths that need it, and no blanket swap was made.
Synthesis gives 51,458 cells, 51,256 of them logic, and the layout 64,912
with 10,460 um2 of cell area, 64.1% of the core with the macros against a
limit of 68%. Power on the sustained workload is 114.8 mW at 1.111 ns,
103.8 mW of it in the SRAMs, and the static IR drop 0.82% on VDD and 0.88%
on VSS (6.2 mV); both are estimates, as the SRAMs have typical views alone.
DRC and LVS are clean, and the router left no violation on signal nets.

Hand-off views
--------------

``make handoff-compact`` writes the views; the committed ones in
``views/compact/`` equal them (sign-off's ``rebuilt``). The hand-off SDC
reads back in a plain timer with the port slacks of the sign-off form in
both modes at every corner, and the models agree with the layout under the
SDC's OCV within 1.0 ps on all 40 port checks of each corner, against a
tolerance of 5 ps. ``make check-pins`` finds every west and east pin at
release 1.1's height, layer and shape and the north pins in release 1.1's
order.

Scan order on the speed grade (run 60)
--------------------------------------

Run 60 took the speed grade's netlist of run 26 through global routing twice
in private flow variants at commit efe5cdd's working tree, 4 threads: once
with the grade's own settings, whose ``5_1_grt.odb`` and chain list were
byte for byte run 26's, and once with ``SCAN_GATED_ORDER = 1``. Hold
buffers by class at global routing (``make check-hold-buffers``):

.. list-table::
   :header-rows: 1

   * - Class
     - Grade's settings
     - Chains by clock gate
   * - Into macro pins
     - 594
     - 587
   * - Scan shift
     - 1,990
     - 598
   * - Port paths
     - 1,428
     - 1,370
   * - Register to register
     - 488
     - 455
   * - Total
     - 4,500
     - 3,010

``make scan-hold-classes`` on run 26's final layout put 1,758 of the scan
class on shifts between the branches of two different clock gates, which
share only the top 95 to 107 ps of their clock paths, so that the OCV on the
rest reads about 16 ps of skew in the hold check. Taken to GDS, the variant
with the new order flushed every chain, but ``signoff run --only
slack,electrical,clocks`` found FF hold at -0.6 ps on two SRAM write-data
inputs, and the floorplan check did not follow a clock inverter that repair
had put on a scan path (it does now). The grade keeps its released order.

