Runs
====

One row per layout run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) in the functional mode, with 33 ps of setup uncertainty
and 5% OCV, from the flow's own timer unless the record says otherwise.
Before the clock tree, clocks are ideal and parasitics are estimated from
placement. Area is standard-cell area without the 19 macros (19,078 um2).
Figures that rest on the macros' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - working tree before 1c08ca7
     - detailed placement
     - -111.5
     - -87,219
     - not read
     - not run
     - not run
     - not read
     - ``trial_placement.rst``
   * - 2
     - working tree after 1c08ca7
     - detailed routing
     - -49.8 (placement)
     - -222 (placement)
     - not read
     - not read
     - 10,658 router violations
     - not read
     - ``trial_placement.rst``
   * - 3
     - ccf370e
     - detailed placement
     - -33.2
     - -242
     - -3.6
     - not run
     - not run
     - 10,170
     - ``trial_placement.rst``
   * - 4
     - 756a829
     - detailed placement
     - -50.8
     - -50.8
     - -2.5
     - not run
     - not run
     - not read
     - ``trial_placement.rst``
   * - 5
     - 24775ae
     - detailed placement
     - +33.7
     - 0
     - -2.5
     - not run
     - not run
     - 8,099 (synthesis)
     - ``trial_placement.rst``
   * - 6
     - working tree after 3a48129
     - GDS and whole sign-off
     - +105.4 (sign-off)
     - 0
     - +5.4 (sign-off, FF)
     - 520 tracks at global route
     - 0 router violations, 0 DRC
     - 10,853 (sign-off)
     - ``first_signoff.rst``
   * - 7
     - working tree after 0a6a28d, trial grid not committed
     - GDS and whole sign-off
     - +85.6 (sign-off)
     - 0
     - -4.0 (sign-off, FF)
     - 1,570 tracks at global route
     - 0 router violations, 28 M7.W.5 markers
     - 10,900 (sign-off)
     - ``ir_grid.rst``
   * - 8
     - working tree after 5f32281
     - GDS
     - +32.5 (tree)
     - 0
     - +10.1 (tree)
     - 470 tracks
     - 0 router violations
     - not read
     - ``closure.rst``
   * - 9
     - working tree after 5f32281
     - GDS
     - +52.2 (tree)
     - 0
     - +9.9 (tree)
     - 151 tracks
     - 0 router violations
     - not read
     - ``closure.rst``
   * - 10
     - working tree after 5f32281
     - GDS
     - +68.4 (tree)
     - 0
     - +10.0 (tree)
     - 155 tracks
     - 0 router violations
     - not read
     - ``closure.rst``
   * - 11
     - working tree after 5f32281
     - GDS and whole sign-off
     - +69.3 (sign-off)
     - 0
     - +6.9 (sign-off, FF)
     - 188 tracks
     - 0 router violations, 0 DRC
     - 10,778 (sign-off)
     - ``closure.rst``
   * - 12
     - working tree after 5f32281
     - GDS and whole sign-off
     - +98.2 (sign-off)
     - 0
     - +6.0 (sign-off, FF)
     - 200 tracks
     - 0 router violations, 0 DRC
     - 10,772 (sign-off)
     - ``closure.rst``
   * - 13
     - df88b91
     - GDS and whole sign-off, SIGNOFF PASS
     - +89.4 (sign-off)
     - 0
     - +8.5 (sign-off, FF)
     - 152 tracks
     - 0 router violations, 0 DRC
     - 10,681 (sign-off)
     - ``closure.rst``, ``signoff.csv``
   * - 14
     - b320444 (late change)
     - ECO and whole sign-off, FAIL on clock slew
     - +72.3 (sign-off)
     - 0
     - +3.6 (sign-off, FF)
     - not run (incremental)
     - 0 DRC
     - 10,816 (sign-off)
     - ``eco.rst``, ``signoff.csv``
   * - 15
     - be07633 (late change)
     - ECO and whole sign-off, every design item passing
     - +73.3 (sign-off)
     - 0
     - +1.4 (sign-off, FF)
     - not run (incremental)
     - 0 router violations, 0 DRC
     - 10,817 (sign-off)
     - ``eco.rst``, ``signoff.csv``
   * - 16
     - c558eea (both levels, release)
     - clean checkout, ``make signoff`` at the release bars; frozen SIGNOFF
       PASS, changed FAIL on the views' comparison (built after it)
     - +89.4 / +73.3 (sign-off)
     - 0
     - +8.5 / +1.4 (sign-off, FF)
     - 152 tracks (frozen)
     - 0 router violations, 0 DRC
     - 10,681 / 10,817 (sign-off)
     - ``release.rst``
   * - 17
     - ba02989 (both levels, release)
     - clean checkout, ``make signoff`` at the release bars; SIGNOFF PASS
       on both levels, every project check passing
     - +89.4 / +73.3 (sign-off)
     - 0
     - +8.5 / +1.4 (sign-off, FF)
     - 152 tracks (frozen)
     - 0 router violations, 0 DRC
     - 10,681 / 10,817 (sign-off)
     - ``release.rst``
   * - 18
     - ba02989 (late change)
     - ``make signoff-command-eco SIGNOFF_FLAGS=--record`` on the layout of
       run 15, SIGNOFF PASS, figures written equal to the recorded ones
     - +73.3 (sign-off)
     - 0
     - +1.4 (sign-off, FF)
     - not run (incremental)
     - 0 router violations, 0 DRC
     - 10,817 (sign-off)
     - ``release.rst``, ``signoff.csv``
   * - 19
     - f0d1add layout (metal revision), bench before b01490b
     - ``make metal-layout`` on the final database of run 15, then the whole
       sign-off run with ``--record``; every check passed but ``design``
       (thirteen bench runs against twelve), figures recorded
     - +69.4 (sign-off)
     - 0
     - +1.4 (sign-off, FF)
     - 119 to 131 tracks (whole-block route of each final database)
     - 0 router violations, 0 DRC, LVS clean
     - 10,817 (sign-off)
     - ``metal.rst``, ``signoff.csv``
   * - 20
     - ac355bd (three levels, release)
     - clean checkout, ``make signoff`` at the release bars; SIGNOFF PASS
       on all three levels, every project check passing, figures equal to
       the recorded ones
     - +89.4 / +73.3 / +69.4 (sign-off)
     - 0
     - +8.5 / +1.4 / +1.4 (sign-off, FF)
     - 152 tracks (frozen); 119 and 131 (whole-block route of 1.0 and 1.1)
     - 0 router violations, 0 DRC
     - 10,681 / 10,817 / 10,817 (sign-off)
     - ``release.rst``
   * - 21
     - 9803395, release 1.1's RTL at 1.000 ns (speed grade)
     - ``make grade-place`` and ``make grade-final`` with the released flow
       settings, then the whole sign-off run; every check passed but slack
       (FF hold) and record
     - -42.3 (placement, ideal clocks); +29.7 (sign-off)
     - 0
     - -0.4 (sign-off, FF)
     - 369 tracks, 306 after repair
     - 0 router violations, 0 DRC, LVS clean
     - 10,734 (sign-off)
     - ``grade_trial.rst``
   * - 22
     - 9803395 netlist, seven hold plans
     - the trial's netlist laid out again with one change of the hold plan
       at a time; hold buffers counted by class, sign-off of slack and
       electrical on three
     - not read
     - not read
     - -15.8 (sign-off, FF, the plan taken)
     - 143 to 474 tracks after repair
     - 0 router violations
     - not read
     - ``grade_hold.rst``
   * - 24
     - 14a28ba, the grade's RTL
     - the hold plan of run 22 with input paths padded to 30 ps; sign-off of
       slack and electrical
     - not read
     - not read
     - passes (sign-off)
     - not read
     - 0 router violations
     - not read
     - ``grade_hold.rst``
   * - 25
     - 8820cd1, the tree to 20 ps
     - register skew 46.7 to 35.9 ps at SS, hold buffers 5,237 to 3,699;
       sign-off of the whole layout stopped with three ports without
       buffers and eight input hold misses
     - not read
     - 0
     - -8.4 (sign-off, FF)
     - 303 tracks after repair
     - 0 router violations
     - not read
     - ``grade_hold.rst``
   * - 26
     - 1994943 (speed grade)
     - port buffers kept from the floorplan on, input paths padded last;
       sign-off of slack and electrical, then the whole run with
       ``--record``
     - +33.3 (sign-off)
     - 0
     - +2.8 (sign-off, FF)
     - 242 tracks after repair
     - 0 router violations
     - see ``signoff.csv``
     - ``grade_hold.rst``, ``signoff.csv``
   * - 27
     - a61e020 (four levels, release)
     - clean checkout, ``make signoff`` at the release bars; SIGNOFF PASS
       on all four levels, all 51 project checks passing, figures equal to
       the recorded ones, the released levels' final DEFs those of run 20
     - +89.4 / +73.3 / +69.4 / +33.3 (sign-off)
     - 0
     - +8.5 / +1.4 / +1.4 / +2.4 (sign-off, FF)
     - 152 (frozen), 119 and 131 (whole-block route of 1.0 and 1.1), 242
       after repair (grade)
     - 0 router violations, 0 DRC
     - 10,681 / 10,817 / 10,817 / 10,745 (sign-off)
     - ``release.rst``
   * - 28
     - release 1.1 (compact trial A, fecd801)
     - global routing and its repairs, release 1.1's data block in the
       compact outline
     - +59.6 (global route)
     - 0
     - +10.3 (global route, FF)
     - 101 first route, 153 after repair
     - not run
     - not read
     - ``compact_trials.rst``
   * - 29
     - release 1.1 (compact trial B, fecd801)
     - global routing, the channel plan's 18 um channels and cut mouths
     - +59.5 (global route)
     - 0
     - -1.7 (global route, FF)
     - 51 first route, 46 after repair
     - not run
     - not read
     - ``compact_trials.rst``
   * - 30 to 44
     - release 1.1 (compact trials C to Q, working trees of a4ac1af to bd0e202)
     - global routing: the south row upside down (D), a south channel
       without cells (F), the SRAM clock buffers and the scan order by
       clock gate (K, M), a row gap without cells (O, P)
     - +17.4 to +76.5 (global route)
     - 0
     - -3.9 to +10.4 (global route, FF)
     - 3 to 88 first route, 16 to 86 after repair
     - not run
     - not read
     - ``compact_trials.rst``
   * - 45 to 56
     - release 1.1 (compact trials V to AG, working trees of bd0e202 to 763531e)
     - global routing: the north row upside down (V), placement padding
       (W), a 22 um channel for the victim pair (Y), 100 congestion
       iterations and a whole route after each repair (AC)
     - +13.0 to +67.8 (global route)
     - 0
     - +4.9 to +10.4 (global route, FF)
     - 1 to 15 first route, 0 to 44 after repair; AC 1, 1, 4 and 0
     - not run
     - not read
     - ``compact_trials.rst``
   * - 57
     - 763531e (compact)
     - detailed routing, whole sign-off; failed on three ``dma_rdata``
       inputs without their buffers
     - +89.0 (sign-off)
     - 0
     - +2.2 (sign-off, FF)
     - 1, 1, 4, 0
     - 0 router violations on signal nets, 0 DRC
     - 10,468 (sign-off)
     - ``compact_closure.rst``
   * - 58
     - 4d7f29c (compact)
     - detailed routing, sign-off stopped on the same three inputs
     - not read
     - not read
     - not read
     - 1, 1, 1, 1
     - not read
     - not read
     - ``compact_closure.rst``
   * - 59
     - bcfcb23 (compact)
     - ports' cells held; whole sign-off with ``--record``, SIGNOFF PASS
     - +55.3 (sign-off)
     - 0
     - +3.1 (sign-off, FF)
     - 1, 1, 1, 3 (open)
     - 0 router violations on signal nets, 0 DRC
     - 10,460 (sign-off)
     - ``compact_closure.rst``, ``signoff.csv``
   * - 60
     - efe5cdd working tree (speed grade)
     - global routing with the grade's settings and with the chains by clock
       gate; the second to GDS and ``--only slack,electrical,clocks``
     - +38.3 (sign-off)
     - 0
     - -0.6 (sign-off, FF, two SRAM write-data inputs)
     - not read
     - not read
     - 10,644 (final)
     - ``compact_closure.rst``
   * - 61
     - 0641487 (five levels, release)
     - clean checkout, ``make signoff`` at the release bars in two lanes;
       SIGNOFF PASS on four levels, the grade's frozen check run before
       release 1.1's final DEF was built; 65 of 68 project checks passing,
       the compact's two OPEN; the four earlier final DEFs those of run 27
     - +89.4 / +73.3 / +69.4 / +33.3 / +55.3 (sign-off)
     - 0
     - +8.5 / +1.4 / +1.4 / +2.4 / +3.1 (sign-off, FF)
     - 152 (frozen), 119 and 131 (1.0 and 1.1), 242 (grade), 1 to 3
       (compact)
     - 0 router violations on signal nets, 0 DRC
     - see ``signoff.csv``
     - ``release.rst``
   * - 62
     - 0641487 (speed grade, in run 61's build)
     - the grade's sign-off command again at the release bars, once
       release 1.1's final DEF stood; SIGNOFF PASS
     - +33.3 (sign-off)
     - 0
     - +2.4 (sign-off, FF)
     - as run 61
     - 0 DRC
     - see ``signoff.csv``
     - ``release.rst``
   * - 63
     - working tree after da82d7a (compact, trial AH)
     - global routing, the hold repair up to a 10 ps margin
     - +60.1 (global route)
     - 0
     - +4.8 (global route, FF)
     - 1, 1, 1, 1
     - not run
     - not read
     - ``compact_hold.rst``
   * - 64
     - working tree after da82d7a (compact, trial AI)
     - global routing, the hold repair up to a 15 ps margin; then to GDS
       through the post-route stage, which changed nothing
     - +19.4 (global route), +13.6 (post-route stage)
     - 0
     - +8.8 (global route), +7.2 (post-route stage, FF)
     - 1, 1, 1, 2
     - 82 minimum-step markers on ``VSS`` from the router
     - not read
     - ``compact_hold.rst``
   * - 65
     - working tree after da82d7a (compact, trial AJ)
     - global routing, the east band planned
     - +13.4 (global route)
     - 0
     - +9.5 (global route, FF)
     - 2, 2, 2, 1
     - not run
     - not read
     - ``compact_floorplan.rst``
   * - 66
     - working tree after da82d7a (compact, trial AK)
     - global routing, AJ with a 6.74 um row gap
     - +63.1 (global route)
     - 0
     - -1.0 (global route, FF)
     - 1, 1, 1, 6
     - not run
     - not read
     - ``compact_floorplan.rst``
   * - 67
     - 666800e working tree (compact, run 59's layout)
     - the post-route stage on a copy of run 59's routed database; no
       change, the final DEF run 59's
     - +45.7 (post-route stage)
     - 0
     - +5.4 (post-route stage, FF)
     - as run 59
     - as run 59
     - 10,460 (sign-off, run 59)
     - ``compact_postroute.rst``
   * - 68
     - d49bb2e (compact, trial AL)
     - to GDS: run 59's east band with trial AI's hold repair and the
       post-route stage
     - +13.6 (post-route stage)
     - 0
     - +7.2 (post-route stage, FF)
     - 1, 1, 1, 2
     - 82 minimum-step markers on ``VSS`` from the router
     - 10,629 (floorplan check)
     - ``compact_release.rst``
   * - 69
     - d49bb2e (compact)
     - the east band planned, the hold repair up to 15 ps, 13 delay cells
       from the post-route ECO; whole sign-off with ``--record``, SIGNOFF
       PASS
     - +73.1 (sign-off)
     - 0
     - +4.3 (sign-off, FF)
     - 2, 2, 2, 0 (open)
     - 0 router violations on signal nets, 0 DRC
     - 10,582 (sign-off)
     - ``compact_release.rst``, ``signoff.csv``
   * - 70
     - 321e16e (five levels, release)
     - clean checkout, ``make signoff`` at the release bars in two lanes;
       SIGNOFF PASS on all five levels, 68 of 71 project checks passing,
       the compact's three OPEN; the four earlier final DEFs those of run
       61, the compact's that of run 69
     - +89.4 / +73.3 / +69.4 / +33.3 / +73.1 (sign-off)
     - 0
     - +8.5 / +1.4 / +1.4 / +2.4 / +4.3 (sign-off, FF)
     - 152 (frozen), 119 and 131 (1.0 and 1.1), 242 (grade), 2, 2, 2, 0
       (compact)
     - 0 router violations on signal nets, 0 DRC
     - see ``signoff.csv``
     - ``release.rst``
   * - 71 to 96
     - a244f58 (wide, trials A to Z)
     - global route: the response and update registers in regions by the
       ``tcp_*`` pins (A), a row gap without cells (F), 11 um regions (K),
       the response register alone in its region (O), one supply stack in
       four over the macros (T), 6.5 um pin-edge strips (W); trial M also
       routed in detail
     - +21.7 to +91.4 (global route)
     - 0
     - -33.9 to +10.3 (global route)
     - 0 to 321 first route, 1 to 346 last route; X and Z 0, 0, 1
     - not run; M 64 minimum-step markers on ``VSS`` from the router
     - not read
     - ``wide_floorplan.rst``
   * - 97
     - release 1.1 (compact trial AM, fe6a44b)
     - global route, run 69's floorplan with the response register and the
       update buffer and register in regions by the ``tcp_*`` pins
     - +43.9 (global route)
     - 0
     - +7.2 (global route)
     - 22, 22, 27, 18
     - not run
     - not read
     - ``wide_floorplan.rst``
   * - 98
     - release 1.4 (views of runs 61 and 69, 8f085af)
     - hand-off views: every port's model against the layout at three
       corners on the five levels, the failing case mended, the compact's
       models written again with the full adder's arc carried
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - ``liberty_model.rst``
   * - 99
     - release 1.4 (copies of run 69's databases, ab8a5ae)
     - post-route stage on a copy of run 69's routed database at a 1,011
       ps clock and 200 ps slew limit, two rounds; the spare finder's dry
       run on run 69's final database
     - -35.5 before, +1.0 after (stage's timer)
     - -2,398.6 before, 0 after
     - +5.5 (FF, stage's timer)
     - not run
     - 82 router markers on ``VSS``, as the input
     - not read
     - ``compact_eco_checks.rst``
   * - 100
     - wide (cb243c4)
     - sign-off with ``--record``: SIGNOFF PASS; port-class hold buffers
       and overflow open
     - +70.4
     - 0
     - +3.9 (FF)
     - 0, 0, 1, 0
     - 0 DRC; 65 router markers on ``VSS`` of M9
     - 10,435
     - ``wide_closure.rst``
   * - 101
     - wide (47aa28f, signed off at 7fa6f85)
     - sign-off with ``--record`` of the layout with the row gap's rows
       cut: SIGNOFF PASS; overflow and the port and macro hold classes open
     - +72.9
     - 0
     - +6.4 (FF)
     - 0, 0, 3, 2
     - 0 DRC; 65 router markers on ``VSS`` of M9
     - 10,523
     - ``wide_closure.rst``
   * - 102
     - release 1.5 (7fa6f85)
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout: six
       levels, SIGNOFF PASS on each, 100 of 103 project checks passing and
       three open
     - see ``signoff.csv``
     - see ``signoff.csv``
     - see ``signoff.csv``
     - 2, 2, 2, 0 (compact); 0, 0, 3, 2 (wide); the others as run 70
     - 0 router violations on signal nets, 0 DRC
     - see ``signoff.csv``
     - ``release.rst``
   * - 103
     - wide (e107409, views eb4fd3b)
     - global route for trials AE to AG (the update buffer's gates a stage
       higher, the SRAM clocks a stage higher, both), then AG's layout to
       sign-off with ``--record``: SIGNOFF PASS; every hold class met,
       overflow open
     - +72.3 (trials +48.9 to +67.5 at global route)
     - 0
     - +6.5 (FF)
     - 0, 0, 1, 1 (trials 0, 0, 2, 2 to 1, 1, 3, 1)
     - 0 DRC; 65 router markers on ``VSS`` of M9
     - 10,433
     - ``wide_closure.rst``, ``wide_floorplan.rst``
   * - 104
     - release 1.5 (96832db)
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout: six
       levels, SIGNOFF PASS on each, 101 of 103 project checks passing and
       the two overflow checks open
     - see ``signoff.csv``
     - see ``signoff.csv``
     - see ``signoff.csv``
     - 2, 2, 2, 0 (compact); 0, 0, 1, 1 (wide); the others as run 70
     - 0 router violations on signal nets, 0 DRC
     - see ``signoff.csv``
     - ``release.rst``
   * - 105
     - release 1.6 (0fd200d; the metal revision's settings ca5c498)
     - the metal revision, the grade and both derivatives laid out afresh
       from the mended RTL and signed off with ``--record`` in the working
       build (SIGNOFF PASS on each; the metal revision's first layout failed
       the port buffer item and was laid out again with its port buffers
       held); the frozen and the changed block's bench figures recorded with
       ``--only bench``
     - see ``signoff.csv``
     - see ``signoff.csv``
     - see ``signoff.csv``
     - 2, 2, 8, 4 (compact); 0, 0, 2, 0 (wide); 205 after repair (grade)
     - 0 router violations on signal nets, 0 DRC
     - see ``signoff.csv``
     - ``miss_order.rst``, ``release.rst``
   * - 106
     - release 1.7 (877041f)
     - release run from a clean checkout at 8 threads: the metal revision,
       the grade (with the compact's post-route stages) and both derivatives
       laid out from the RTL with allocation by acceptance order, their
       figures recorded beforehand in the working build; SIGNOFF PASS on
       every level at the release bars
     - see ``signoff.csv``
     - see ``signoff.csv``
     - see ``signoff.csv``
     - 1, 1, 3, 1 (compact); 1, 1, 2, 0 (wide); 123 after repair (grade)
     - 0 router violations on signal nets, 0 DRC
     - see ``signoff.csv``
     - ``one_set.rst``, ``release.rst``
   * - 107
     - release 1.7's RTL at every level; supply grid mended (39abbd5)
     - every level laid out again in the working build at 8 threads, with
       the V8 cut rows under the narrow macros' M8 straps kept inside the M9
       straps; release 1.7's layouts built again from d93ff18 beside it (final
       DEFs those of run 106); its own sign-off stopped for the release run
     - those of run 108, whose final DEFs are the same
     - those of run 108
     - those of run 108
     - those of run 108
     - no M8 or M9 edge under 40 nm (``make check-short-edges`` on each
       final GDS)
     - those of run 108
     - ``release.rst``
   * - 108
     - release 1.8 (e66ef16)
     - release run from a clean checkout at 8 threads; final DEFs those of
       run 107; SIGNOFF PASS on every level at the release bars, and ``make
       check-short-edges`` passing on every level
     - see ``signoff.csv``
     - see ``signoff.csv``
     - see ``signoff.csv``
     - 1, 1, 3, 1 (compact); 1, 1, 2, 0 (wide); 123 after repair (grade)
     - 0 router violations on signal nets, 0 DRC
     - see ``signoff.csv``
     - ``release.rst``
