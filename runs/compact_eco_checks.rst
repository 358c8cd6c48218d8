Compact derivative, post-route ECO and spare finder checks
==========================================================

Both checks run on copies of run 69's databases, the compact's layout for
release 1.4. Nothing was written into the compact's own results, and the
final DEFs of the released levels, the speed grade and the compact have the
same SHA-256 sums before and after these runs.

Post-route ECO on setup and slew misses
---------------------------------------

Run 69's ECO round met hold misses only, so its setup and electrical repairs
had never run. ``make route-eco-miss`` (``compact/route_miss.mk``) copies run
69's ``5_route.odb``, ``5_route.sdc`` and router report into
``build/route_miss`` and tightens the target in the copies alone: the core
clock goes from 1,111 to 1,011 ps in the flow's SDC and in the functional
constraints, and both modes take ``set_max_transition 200`` on the design.
The copy is then taken through the stage as ``make route-final`` does it
(extraction, six timing sessions, the ECO round of ``compact/route_eco.tcl``
unchanged, extraction and timing again).

The target fails when any of the following holds:

- an input is missing, a session gives no figures, or the ECO writes no
  database;
- the copy misses no setup or no slew before the ECO, because the case would
  then test nothing;
- after the ECO, an endpoint misses setup, the 5 ps hold margin, slew,
  capacitance or fanout at any corner of either mode;
- the router leaves more violations than the routed database's own, or any
  violation on a signal net.

``make route-eco-miss-negative`` feeds the rule a table with 3 setup and 5
slew misses left at ``func`` SS (``tests/cases/route_eco_misses_left.txt``)
and passes only when the rule fails and names them.

The case ran at commit 9c40c2c with 3 threads, in 42 s (15 s for the ECO
round). The stage's own figures, worst of both modes where they agree:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After one round (the stage)
     - After a second round (trial)
   * - Setup WNS at SS, ``func`` (ps)
     - -35.5
     - -3.2
     - +1.0
   * - Setup TNS at SS, ``func`` (ps)
     - -2,398.6
     - -14.6
     - 0
   * - Setup endpoints under 0, SS
     - 106
     - 8
     - 0
   * - Slew misses, SS / TT / FF (pins)
     - 406 / 129 / 79
     - 24 / 7 / 4
     - 0 / 0 / 0
   * - Capacitance and fanout misses
     - 0
     - 0
     - 0
   * - Hold at FF, ``func`` / ``shift`` (ps)
     - -3.0 / -3.0
     - +5.4 / +5.0
     - +5.5 / +5.0
   * - Cells added, fillers and taps aside
     -
     - 405
     - 23 (428 in all)
   * - Nets routed again
     -
     - 1,267
     - 78
   * - Router violations after the ECO
     - 82 (minimum step on ``VSS``, M9)
     - 82, none on a signal net
     - 82, none on a signal net

The round's messages:

.. code-block:: text

   [INFO FLW-0996] route eco: 13 hold endpoints under 5 ps, 106 setup misses, 1228 slew, capacitance and fanout misses
   [INFO RSZ-0034] Found 289 slew violations.
   [INFO RSZ-0039] Resized 280 instances.
   [INFO RSZ-0038] Inserted 386 buffers in 352 nets.
   [INFO RSZ-0046] Found 7 endpoints with hold violations.
   [INFO RSZ-0051] Resized 71 instances: 21 up, 0 up match, 6 down, 44 VT
   [INFO FLW-0998] route eco: 13 delay cells (HB1xp67_ASAP7_75t_L), 0 endpoints left:
   [INFO FLW-0999] route eco: 1267 nets routed again

The 405 cells are the 386 buffers of the electrical repair, 6 hold buffers
that the setup repair added on its own, and the 13 delay cells. The global
route of the changed nets ended without overflow, and detailed routing
cleared every signal violation, so the routed result is clean apart from the
82 minimum-step markers that run 69 already carries.

One round does not close the case, and ``make route-eco-miss`` fails at
commit 9c40c2c. The setup repair stops at +0.26 ps on its own estimate,
with no margin, and the routed wires take 3.5 ps more from the clock-gate
enables of ``u_flags`` (``u_flags.g_set[113].u_gate.u_icg/ENA`` at -3.2 ps
the worst of the 8). Before the round, 100 of the 106 setup endpoints were
in ``u_park``, the worst ``u_park.head[13][0]`` at -35.5 ps. Of the 24 slew
misses left at SS, 19 are on nets to buffers that the electrical repair put
in, at least 13 of them on the way from the north band to the west
``tcp_rsp_data`` ports. These two-pin nets span 49 to 134 um, and the
router takes 1.1 to 3.8 times their bounding box to route them. The worst
is ``net16536``, 78.6 um across and 285.1 um routed, which leaves 410 ps of
slew at ``load_slew16989/A``.

Two trials followed, neither of them a change to the flow:

- Margins in a copy of the ECO script (``repair_design -slew_margin 20``
  and ``repair_timing -setup -setup_margin 10``, given as
  ``ROUTE_MISS_ECO_SCRIPT``), on the same copy of run 69's database, made
  it worse: 1,255 cells added, 4,089 nets
  routed again, setup at SS -108.5 ps on the hot data macros' write data
  (``u_banks.u_hot_w0_hi.u_ram/wd_in[12]``), 43 slew misses, and hold misses
  at every corner (-14.8 ps at FF).
- A second round of the unchanged stage on the first round's database
  (``route-eco-miss-stage`` with ``ROUTE_MISS_SOURCE`` set to it, 36 s)
  closed every miss, as the table shows, and passed the rule.

The stage therefore repairs real setup and slew misses and routes them
clean, but it runs one round and leaves what the routed wires add. The fix
that follows from the trials is a further round in ``route-post`` whenever
the timing after the ECO still misses, up to a fixed count of rounds. It is not
made here because it changes the compact's post-route stage and its stamps,
and ``compact/route_eco.tcl`` holds no fault of its own that the case found.
Until then ``make route-eco-miss`` fails, as the case is meant to.

Further ECO rounds
------------------

The post-route stage now runs up to ``ROUTE_ECO_ROUNDS`` (3) ECO rounds. Round
1 reads ``5_route.odb`` and writes ``5_5_route_eco.odb`` as before, and always
runs, because it copies a database that misses nothing. Round n writes
``5_5_route_eco_<n>.odb`` from the database of round n-1, and runs only while
the timing of that database still misses. A miss is any count on the
``counts`` line of the six timing sessions (setup under 0, hold under the
5 ps margin, slew, capacitance or fanout, in either mode at any corner), which
is also what the ECO script reads. A session that gives no such line stops
the stage. The rounds and the result of each go to
``5_5_route_eco_rounds.txt`` in the reports, and ``route-post`` copies the
last round's database to ``6_1_fill.odb``. The stage lives in
``compact/route.mk`` and does not name the level, so the wide-memory
derivative takes it unchanged.

Each round keeps a stamp of its input database, that database's timing
stamp, the ECO script and the level's settings, and is skipped while the
stamp holds. A timing session is also redone when any one of its six reports
is missing. ``compact/route_eco.tcl`` changed only to take its input and
output stems from ``ROUTE_ECO_INPUT`` and ``ROUTE_ECO_OUTPUT``, because it
named ``5_route`` and ``5_5_route_eco`` itself, including its router report
(``<stem>_drc.rpt``). Its repairs are as they were.

``make route-eco-miss`` no longer carries its own copy of the timing and ECO
commands. After tightening the copies, it runs ``route-eco-timing`` with
``ROUTE_CONSTRAINTS`` set to the case's constraints, tabulates the routed
database and every round, and judges the last round's table and router
report by the same rule. A trial script is now given to the stage as
``ROUTE_ECO_SCRIPT``.

Compact unchanged
~~~~~~~~~~~~~~~~~

At commit d5a5d52, run 69's ``5_route.odb``, ``5_route.sdc``, synthesis
netlist and constraints and sequential library copies were copied to the
variant folder ``c_rounds``, and ``make route-final`` ran there with
``FLOW_VARIANT=c_rounds``, the compact's other settings and 3 threads
(54 s). Every stage ran afresh from the extraction of ``5_route.odb``. The
timing after round 1 missed nothing, as in run 69, so no second round ran:

.. code-block:: text

   [INFO FLW-0996] route eco: 13 hold endpoints under 5 ps, 0 setup misses, 0 slew, capacitance and fanout misses
   [INFO FLW-0999] route eco: 26 nets routed again
   route eco: 1 of 3 rounds, clean after 5_5_route_eco

The hold after round 1 was +5.2 ps at FF in ``func`` and +5.1 ps in
``shift``, with setup at +64.5 ps at SS. The copy's ``5_5_route_eco.odb``,
``6_1_fill.odb``, ``6_final.odb``, ``6_final.v``, ``6_final_reserved.v``
and ``6_final_reserved.def`` are byte for byte the compact's
(``6_final_reserved.def`` ``84073cb6...`` in both). The GDS files differ only
in the dates of their library and 222 structure headers.

Run again, every stage reported its inputs unchanged (0.8 s), also after
``5_route.odb`` was touched. With one of round 1's six timing reports removed,
round 1's timing ran again and wrote the same report, and round 1 itself
was skipped. At the previous commit
(a941ad5), which did not yet redo a session for a missing report, the same
removal stopped the stage with ``5_5_route_eco: no timing figures``.

Case with misses
~~~~~~~~~~~~~~~~

At commit d5a5d52 with 3 threads, ``make route-eco-miss`` ran two rounds and
passed in 65 s:

.. code-block:: text

   route eco: 2 of 3 rounds, clean after 5_5_route_eco_2
   PASS route_eco_miss: no miss left in 6 modes and corners, 82 routing violations against 82 before

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After round 1
     - After round 2
   * - Setup WNS at SS, ``func`` (ps)
     - -35.5
     - -3.2
     - +1.0
   * - Setup TNS at SS, ``func`` (ps)
     - -2,398.6
     - -14.6
     - 0
   * - Setup endpoints under 0, SS
     - 106
     - 8
     - 0
   * - Slew misses, SS / TT / FF (pins)
     - 406 / 129 / 79
     - 24 / 7 / 4
     - 0 / 0 / 0
   * - Capacitance and fanout misses
     - 0
     - 0
     - 0
   * - Hold at FF, ``func`` / ``shift`` (ps)
     - -3.0 / -3.0
     - +5.4 / +5.0
     - +5.5 / +5.0
   * - Nets routed again
     -
     - 1,267
     - 78
   * - Router violations
     - 82
     - 82, none on a signal net
     - 82, none on a signal net

Round 2's messages:

.. code-block:: text

   [INFO FLW-0996] route eco: 0 hold endpoints under 5 ps, 8 setup misses, 70 slew, capacitance and fanout misses
   [INFO RSZ-0034] Found 22 slew violations.
   [INFO RSZ-0039] Resized 9 instances.
   [INFO RSZ-0038] Inserted 23 buffers in 22 nets.
   [INFO RSZ-0051] Resized 12 instances: 3 up, 0 up match, 2 down, 7 VT
   [INFO FLW-0999] route eco: 78 nets routed again

The figures match the second-round trial above. With ``ROUTE_ECO_ROUNDS=1``
the case still fails as before (8 setup and 24 slew misses at ``func`` SS
named by the rule), and ``make route-eco-miss-negative`` still passes.

Open points
~~~~~~~~~~~

The stage takes the last round even where it is worse than an earlier one.
No case has yet needed the third round, and none has made a round worse.
The sign-off command was not run on the two-round database, and the
wide-memory derivative has not yet run the stage.

Spare finder dry run
--------------------

The metal-revision stage takes ``METAL_DRY_RUN=1``. It then finds the free
spares (``spare_<kind>_<n>`` with every input on a ``spare_tie_net_*`` net)
and the eco region, reports them per kind (``FLW-0960``) and stops
(``FLW-0969``) before it reads the taps or changes anything. ``make
spares-dry-run`` runs it on a copy of a level's ``6_final.odb`` in
``build/spares_dry/<variant>``, counts the ``spare_*`` instances in the
level's ``6_final_reserved.def``, and fails unless every kind is found as
placed, the sums of the source database and of the copied database and SDC
are unchanged, and the run left no new file. A level calls it with its own
``FLOW_VARIANT`` and ``FLOW_CONFIG`` (``make compact-spares-dry-run`` for
the compact).

On run 69's database, at commit 9c40c2c (5 s with the failing case):

.. list-table::
   :header-rows: 1

   * - Kinds
     - Placed in the final DEF, each
     - Found free, each
   * - AND2x2, AO21x1, AO22x1, AOI22x1, BUFx2, INVx2, NAND2x1, NAND3x1,
       NOR2x1, OA21x2, OR2x2, XOR2x1
     - 12
     - 12

.. code-block:: text

   [INFO FLW-0969] metal: dry run, 144 free spares of 12 kinds, nothing written
   PASS spares_dry_run: 144 spares of 12 kinds found as placed, database unchanged

The database's sum was ``0fe33c50...`` before and after the dry run. The
failing case (``tests/cases/spares_untied.tcl``) renames
``spare_NAND2x1_0`` and moves ``spare_XOR2x1_5/A`` off its tie net in a
copy, and the dry run must then fail on those two kinds:

.. code-block:: text

   PASS spares_dry_run_negative: NAND2x1 placed 12, found 11; XOR2x1 placed 12, found 11

Run on release 1.0's final database (``FLOW_VARIANT=eco``), the target fails,
because spares of seven kinds are no longer on their tie nets there (all 12
of NAND2x1, OR2x2, AND2x2 and AO21x1). The rule is meant for a level whose
pool is still unused.

Without the switch the stage does what it did. It was run with the script
as it stood before the switch and with the new one on two copies of release 1.0's final
database, each with its taps made by ``flow/scripts/metal_taps.py``. Both
wrote the same ``6_1_fill.odb`` (``98fd3d97...``), byte for byte that of the
released metal revision, and the same ``FLW-096x`` messages.

Not checked
-----------

The sign-off command was not run on any of these databases. The second
round's closure rests on the stage's own extraction and timing. Rows for
these runs are not in the runs table, and the wide-memory derivative has no
final database yet to run the dry run on.
