Compact derivative post-route stage
===================================

Run 59 reached sign-off with no timing of its routed layout in between. Its
repair on global-route parasitics ended at +7.3 ps of hold, and sign-off
read +3.1 ps at FF in both modes (Design review, rows 55 and 65). The
compact's flow now times the routed database and mends it before the final
stage (specification, Compact derivative, Post-route stage):

.. list-table::
   :header-rows: 1

   * - Step
     - Database
     - Reports and logs
   * - Extraction of the routed layout
     - ``5_route.spef``
     - ``5_route_extract.log``
   * - Timing, SS, TT and FF in ``func`` and ``shift``, one corner a
       session
     - none
     - ``5_route_timing.txt``, ``5_route_timing_MODE_CORNER.txt``
   * - ECO round: a delay cell at each hold endpoint under 5 ps, setup and
       electrical repair where missed, then the changed nets routed again
     - ``5_5_route_eco.odb``
     - ``5_5_route_eco.log``, ``5_5_route_eco_drc.rpt``
   * - Timing of the ECO's database, as above
     - ``5_5_route_eco.spef``
     - ``5_5_route_eco_timing.txt``
   * - Fill, final report, GDS and the DEF with the reserved tracks, from
       the ECO's database
     - ``6_final.*``, ``6_final_reserved.def``
     - ``6_report.log``

``make compact-final`` runs the stock flow to ``5_route.odb`` and then these
steps (``make route-final`` in ``compact/route.mk``). Each step keeps a sum
of its inputs and is skipped while they are unchanged. An ECO round that
finds nothing to mend copies the routed database unchanged.

The timing sessions read the mode's constraints as sign-off does, with
``scan_en`` held by case analysis in ``func``, and copies of the kit's
sequential libraries without the condition on the clock gates' GCLK arcs.
With that condition the timer passes no clock edge through a gate whose
``SE`` is held at 1, so every gated register would go untimed in ``shift``.

First run on run 59's layout
----------------------------

Run 67 ran the stage on a copy of run 59's routed database (``5_route.odb`` and its
``5_1_grt.odb``) in the flow variant ``c_post``, at commit 666800e's working
tree with the new files, 4 threads. The global-route column times
``5_1_grt.odb`` in the same sessions, routed again globally with the flow's
layer settings and estimated from that route.

.. list-table:: Slack by corner and mode (ps), setup / hold
   :header-rows: 1

   * - Mode, corner
     - Global-route estimate
     - Routed, extracted (stage)
     - Sign-off, run 59
   * - func SS
     - +11.3 / +14.8
     - +45.7 / +22.4
     - +55.3 / +20.3
   * - func TT
     - +168.1 / +7.6
     - +207.9 / +13.1
     - +211.7 / +11.4
   * - func FF
     - +258.3 / +3.2
     - +294.9 / +5.4
     - +291.8 / +3.1
   * - shift SS
     - +5,407.4 / +6.0
     - +5,571.7 / +22.4
     - +5,599.7 / +20.3
   * - shift TT
     - +5,852.0 / +3.4
     - +5,980.1 / +13.1
     - +5,993.5 / +11.4
   * - shift FF
     - +6,083.4 / -15.6
     - +6,206.2 / +5.4
     - +6,212.0 / +3.1

Timed one corner a session, the routed layout holds better than the
global-route estimate at every corner, by 7.6, 5.5 and 2.2 ps in ``func``
and by 16.4, 9.7 and 21.0 ps in ``shift`` at SS, TT and FF. Its setup in
``func`` is 34 to 40 ps better at every corner. The estimate's worst FF
hold lies on output ports: the 13 endpoints under 5 ps in ``func``
(``dma_wdata[72]`` the worst) and 321 of the 343 in ``shift``
(``csr_rdata[6]`` the worst, 245 of them ``dma_wdata``), whose ``shift``
constraints the flow's repair never reads. All of them hold on the routed
layout. The loss that run 59 showed, from +7.3 to +3.1 ps, is against the
repair's own estimate, which loads SS and FF in one session with
``scan_en`` switching. The stage's worst FF hold is the endpoint of
sign-off's, a scan input of the register block:

.. code-block:: text

   mode   corner    setup_ps  hold_ps  hold setup  slew   cap  worst_hold_endpoint
   func   slow          45.7     22.4     0     0     0     0  u_tracker.g_entry[5].record_word[236]$_DFF_P_/SI
   func   typical      207.9     13.1     0     0     0     0  u_tracker.g_entry[5].record_word[236]$_DFF_P_/SI
   func   fast         294.9      5.4     0     0     0     0  u_csr.counter_value[1]$_SDFF_PP0_/SI
   shift  slow        5571.7     22.4     0     0     0     0  u_tracker.g_entry[5].record_word[236]$_DFF_P_/SI
   shift  typical     5980.1     13.1     0     0     0     0  u_tracker.g_entry[5].record_word[236]$_DFF_P_/SI
   shift  fast        6206.2      5.4     0     0     0     0  u_csr.counter_value[1]$_SDFF_PP0_/SI

No endpoint is under the 5 ps margin and nothing misses setup, slew,
capacitance or fanout, so the ECO round changed nothing:

.. code-block:: text

   [INFO FLW-0971] route eco: 0 hold endpoints under 5 ps, 0 setup misses, 0 slew, capacitance and fanout misses
   [INFO FLW-0972] route eco: no change

Carried through the final stage, ``6_final_reserved.def``, ``6_final.def``,
``6_final.v`` and ``6_final.spef`` are byte for byte run 59's, so sign-off
stands at run 59's figures. The sign-off command reads fixed paths and was
not run on the copy.

Correlation with sign-off
-------------------------

The stage's extraction gives run 59's routed layout 211.2 pF of wire
capacitance on 67,485 nets, and sign-off's 198.1 pF on 67,440. The stage's
sessions were run again with sign-off's own SPEF in place of the stage's,
and then read sign-off's worst hold within 0.2 ps and its worst setup
within 5.4 ps at each corner. Endpoint by endpoint (5,000 worst a group),
the stage's hold less that with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Endpoints within 25 ps at sign-off
     - Median
     - 99th percentile
     - Largest
   * - SS
     - 3
     - +3.5 ps
     - +4.6 ps
     - +4.6 ps
   * - TT
     - 1,460
     - +0.6 ps
     - +3.3 ps
     - +4.1 ps
   * - FF
     - 4,916
     - +0.3 ps
     - +1.1 ps
     - +3.8 ps

The ``shift`` mode gives the same figures. The specification takes 5 ps as
the stage's hold margin from the largest of these.

ECO round on a wider margin
---------------------------

To exercise the round, the same database was taken through it in the flow
variant ``c_post_eco`` with a 10 ps margin (``ROUTE_HOLD_MARGIN=10``), which
puts 10 endpoints at FF under the margin, all scan inputs:

.. code-block:: text

   [INFO FLW-0971] route eco: 10 hold endpoints under 10 ps, 0 setup misses, 0 slew, capacitance and fanout misses
   [INFO FLW-0973] route eco: 10 delay cells (HB1xp67_ASAP7_75t_L), 0 endpoints left:
   [INFO FLW-0974] route eco: 22 nets routed again

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the round
     - After the round
   * - Hold SS / TT / FF, stage (ps)
     - +22.4 / +13.1 / +5.4
     - +28.3 / +17.1 / +10.2
   * - Hold SS / TT / FF, with sign-off's extraction of the final DEF (ps)
     - +20.5 / +11.5 / +3.2
     - +24.7 / +16.8 / +8.6
   * - Setup SS / TT / FF, stage (ps)
     - +45.7 / +207.9 / +294.9
     - +45.7 / +207.9 / +294.9
   * - Router violations
     - 82 (minimum step on ``VSS``)
     - 82 (minimum step on ``VSS``)
   * - Hold buffers (``make check-hold-buffers``), scan class / total
     - 569 / 2,953
     - 579 / 2,963

The delay cells take the late change's hold-buffer names (``eco_hold_N``),
so the hold-buffer check counts them. The row with sign-off's extraction
takes the extractor that the sign-off command runs (OpenROAD's
``extract_parasitics`` on the final DEF, with the kit's cut resistances)
into the stage's own sessions. It is not a sign-off run.

Time
----

On the unchanged layout the extraction takes 6 s and the six timing sessions
10 s at four at a time. The round with 10 delay cells took about 10 s, its
detailed route 2 to 3 s, and the round, its timing and the final stage to
the reserved DEF took 57 s together, with the GDS merge the longest step.
Other flows shared the machine's 15 cores meanwhile.

Not run or not tested
---------------------

- The sign-off command, on either variant.
- The setup and electrical repairs of the round (``repair_timing``,
  ``repair_design``) on a real miss, because neither layout missed setup,
  slew, capacitance or fanout. Given a timing report with one setup and one
  slew miss written in by hand (variant ``c_post_eco2``), the round ran both
  and found nothing to change.
- A second round: the round runs once, and any miss that it leaves shows in
  the second timing report.
