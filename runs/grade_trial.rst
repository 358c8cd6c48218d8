Speed grade trial
=================

Run 21 laid out release 1.1's RTL, with no change of the grade's own, at
1.000 ns (Tellin-CPE specification, Speed grade): ``make grade-place`` and
``make grade-final`` at commit 9803395 with 8 threads, the released flow
settings and the grade's constraints. The synthesized netlist has 52,572
cells, 14,682 of them registers, and synthesis's own estimate met 1.000 ns
with 2 ps to spare.

Placement
---------

The placed layout was timed at SS in the layout tool with ideal clocks and
placement parasitics (``flow/checks/path_classes.tcl``), before the flow's
timing repair, which comes after the clock tree. Five endpoints failed and
240 had less than 100 ps of slack, that is less than 211 ps at 1.111 ns:

.. code-block:: text

    count    worst  class
        6    -42.3  u_migrate -> u_banks macro clk   (u_migrate.choice_entry[0]$_DFF_P_/QN -> u_banks.u_hot_w1_hi.u_ram/wd_in[93])
      103    -20.2  u_pipe -> u_banks macro clk   (u_pipe.window_state[1]$_SDFFE_PP0P_/QN -> u_banks.u_hot_w1_hi.u_ram/wd_in[14])
       22     -2.5  u_pipe -> u_migrate register clk   (u_pipe.stage1_replay$_DFF_P_/QN -> u_migrate.choice_way[0]$_DFF_P_/D)
       41     12.5  u_migrate -> u_dma register clk   (u_migrate.fetch_handle[1]$_DFF_P_/QN -> u_dma.read_address[59]$_DFF_P_/D)
       12     65.6  u_pipe -> u_pipe register clk   (u_pipe.order[0]$_SDFF_PP0_/QN -> u_pipe.order[1]$_SDFF_PP0_/D)
        8     68.4  port tcp_upd_data -> u_pipe register clk   (tcp_upd_data[181] -> u_pipe.g_update_buffer[0].word[181]$_DFF_P_/D)
       39     72.7  u_csr -> u_dma register clk   (u_csr.base_low[25]$_DFFE_PP_/QN -> u_dma.base_high_next[63]$_DFF_P_/D)
        1     89.4  u_pipe -> u_park register clk   (u_pipe.stage2_hot_hit[3]$_DFF_P_/QN -> u_park.free_count[6]$_SDFF_PP1_/D)
        1     96.1  u_migrate -> u_wb register clk   (u_migrate.hot_way[1]$_DFFE_PP_/QN -> u_wb.unsent[6]$_SDFF_PP0_/D)

The worst, -42.3 ps, is 4.2% of the period, inside the 5% that the plan
allows before RTL freeze. Both failing classes end at the hot SRAMs' write
data, through the 16-way record select on ``choice_entry`` and the write bus
select on ``window_state``. The paths that the plan named ahead of the trial
did not fail: the tracker match into the parked queue (+89.4 ps into
``free_count``), the write-back finder and the register bus are over 90 ps,
and ideal clocks hide the DMA read-data gate's early clock.

Routed layout
-------------

The same layout, taken to GDS, was signed off whole with the sign-off
command. Every check passed except two:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 404 s
           fail hold/func/FF: -0.000351 ns (at least 0), tcp_upd_data[210] to u_pipe.g_update_buffer[1].word[210]$_DFF_P_/D; 1 of 31889 endpoints miss, by 0.000351 ns in all
           fail hold/shift/FF: -0.001348 ns (at least 0), tcp_upd_data[210] to u_pipe.g_update_buffer[1].word[210]$_DFF_P_/D; 1 of 31864 endpoints miss, by 0.001348 ns in all

and ``record``, which has no figures for the grade yet. The function checks
of that run (design, bench, coverage, mutants) read the grade's RTL copy,
which took the first RTL patch part way through the run, so their figures
are not counted for either RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
   * - Setup slack, SS / TT / FF (ps)
     - +29.7 / +170.5 / +225.3
   * - Hold slack, SS / TT / FF (ps)
     - +1.1 / +7.1 / -0.4
   * - Register skew, SS (clock report)
     - 36.3 ps, insertion 363 to 400 ps
   * - Worst clock slew, SS
     - 157.5 ps, at the clock pin buffer of a hot SRAM
   * - Cells, SLVT share
     - 67,683, 1.9%
   * - Hold buffers
     - 5,618 (8.3% of cells)
   * - Global-route overflow
     - 369 tracks at the first route, 306 after repair, none short of
       real tracks
   * - Router violations
     - 0 on signal nets; 107 minimum-step markers on the M9 ground
       straps at the die's south edge, the same 107 as the released block's
   * - IR drop, power
     - 1.08%, 127.5 mW
   * - Bench
     - 500.00 M/s lookups and updates, hit latency 5, forward 24 cycles,
       19.62 fetches per us at a 0.9 us round trip

Setup meets at 1.000 ns without a change to the RTL. In the flow's own
timing of the routed layout the worst setup classes were the write-back
buffer's handle into the DMA write address (+23.0 ps), the core reset
synchronizer into the fetch handle (+25.6 ps), the parked queue's free map
into its tails (+31.6 ps) and the tracker state into the parked queue heads
(+40.2 ps). The DMA read-data gate was not among the endpoints under 60 ps.

What the trial decided
----------------------

The RTL stays cycle for cycle as release 1.1's, and the grade's RTL changes
are limited to the cones that the trial shows, which keeps the risk to the
function small. Hold and congestion, not setup, are the grade's work: 5,618
hold buffers with a miss of 0.4 ps at FF on a TCP input, and 369 tracks of
overflow against the released block's 152. Run 22 (``grade_hold.rst``)
takes these on.
