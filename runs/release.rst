Release runs
============

A release run is ``make signoff SIGNOFF_FLAGS=--release`` in a clean
checkout with an empty ``build/``. It synthesizes and lays out the frozen
block, runs the sign-off command at the release bars and the project's
checks on it, makes the late change on its final database, builds the
hand-off views, and does the same for the changed block. From run 20 on it
also makes the metal revision on the changed block's final database and
does the same for it, and from run 27 on it lays out the 1 GHz speed grade
afresh and does the same for it. Every sign-off run compares its figures
with the ones recorded in ``runs/signoff.csv``.

Run 16
------

Commit c558eea. The frozen block passed and its figures matched the
recorded ones (run 13):

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tellin_cpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The late change's stage repeated the log lines of run 15 exactly and the
changed block passed every item but one:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL tellin_cpe_eco (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, levels, faults
   rebuilt.built: there is no file build/handoff/tellin_cpe.lef

``make signoff`` built the hand-off views after the changed block's
sign-off run, so the run had nothing to compare the committed views with.
In the working build they were left from an earlier ``make handoff``, which
hid the order. The views are now built first. Every project check passed on
both blocks.

The mutants check of run 15 passed at 28 of 30 caught, with one survivor in
the changed design's youngest-copy finder. A test for it went in before run
17 (``runs/eco.rst``, section Mutants of the changed
design).

Run 17
------

Commit ba02989, with the views built first and the changed design's new
youngest-copy test. Both blocks passed at the release bars, every project
check passed, and both sign-off runs found their figures equal to the
recorded ones:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tellin_cpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  rebuilt      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tellin_cpe_eco: 31 passed; not applicable: antenna, levels, faults

.. code-block:: text

   PASS tellin_cpe signoff-command
   PASS tellin_cpe check-scan
   PASS tellin_cpe check-xreset
   PASS tellin_cpe check-vt
   PASS tellin_cpe clock-report
   PASS tellin_cpe check-floorplan
   PASS tellin_cpe_eco handoff
   PASS tellin_cpe_eco signoff-command-eco
   PASS tellin_cpe_eco check-scan
   PASS tellin_cpe_eco check-xreset
   PASS tellin_cpe_eco check-vt
   PASS tellin_cpe_eco clock-report
   PASS tellin_cpe_eco check-floorplan
   PASS tellin_cpe_eco check-eco-count
   PASS tellin_cpe_eco check-eco-count-negative
   PASS tellin_cpe_eco check-lef
   PASS tellin_cpe_eco check-lef-negative
   PASS tellin_cpe_eco check-liberty

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen block
     - Changed block
   * - Setup, func SS / TT / FF (ps)
     - +89.4 / +249.4 / +314.1
     - +73.3 / +200.7 / +265.3
   * - Hold, func SS / TT / FF (ps)
     - +24.9 / +17.1 / +8.5
     - +24.5 / +11.7 / +1.4
   * - Clock slew at register pins, TT (ps)
     - 34.8
     - 48.3
   * - Port register skew, clk at SS (ps)
     - 29.4
     - 27.6
   * - Static IR drop VDD / VSS
     - 0.91% / 0.81%
     - 0.91% / 0.81%
   * - Coverage, lines and branches
     - 99.5% and 98.7%
     - 99.3% and 98.5%
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Cells, buffers and ties aside
     - 50,487
     - 51,183 (synthesized again)
   * - Instances added or changed by the ECO
     -
     - 1,496 (1,125 added, 14 removed, 357 rewired)

The one surviving mutant of each design is the same fault of the
reference-bit clear register in ``cpe_migrate``, which no port-level test
reaches. The DRC is judged on the sign-off command's sampled windows, and
timing and power through the macros rest on their typical-only views.

Run 18
------

``make signoff-command-eco SIGNOFF_FLAGS=--record`` at commit ba02989, on the
working build whose changed DEF, SPEF, netlist and testbench are byte for byte
those of run 17, recorded the changed block's figures with a passing run. The
figures it wrote are the ones run 15 had recorded, so ``runs/signoff.csv`` did
not change.

.. code-block:: text

   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tellin_cpe_eco: 30 passed; not applicable: antenna, levels, faults, record

Run 20
------

Release 1.1, commit ac355bd, in a clean checkout. All three levels passed at
the release bars, every one of the 36 project checks of the summary passed,
and each level's figures were equal to the recorded ones (runs 13, 15 and
19). The run took 124 minutes at 8 threads.

.. code-block:: text

   SIGNOFF PASS tellin_cpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tellin_cpe_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tellin_cpe_metal: 31 passed; not applicable: antenna, levels, faults
   PASS handoff_sdc: func and shift at slow typical fast
   PASS handoff_sdc_negative: the read failed, Error: tellin_cpe_func.sdc, 2 couldn't read file "/nonexistent/signoff/sdc.tcl": no such file or directory
   PASS metal_count: 13 spares taken, 13 nets added and 13 repinned, 0 more routed again, no cell added, removed, resized or moved
   eco: [INFO GRT-9038] Overflow: 119 tracks on 118 gcell edges, 0 edges short of tracks.
   metal: [INFO GRT-9038] Overflow: 131 tracks on 131 gcell edges, 0 edges short of tracks.

The hand-off SDC checks ran on both releases, and the metal bench passed
all twelve runs on the released 1.0 RTL, where the new bits read 0. The
metal layout came out byte for byte as in run 19, and the sign-off figures
of the three levels are those of ``runs/metal.rst`` and run 17.

CI on a clean clone of commit c2951a9 passed in 24 minutes, beside this run,
and on commit ce9c9ca, alone, in 18 minutes 21 seconds.
It runs the metal revision's lock, design and bench checks and its early
sign-off. Its mutants, coverage and layout checks run here, in ``make
signoff``.

Run 27
------

Release 1.2, commit a61e020, in a clean checkout. All four levels passed at
the release bars, every one of the 51 project checks of the summary passed,
and each level's figures were equal to the recorded ones (runs 13, 15, 19
and 26). The run took 158 minutes at 8 threads.

.. code-block:: text

   SIGNOFF PASS tellin_cpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tellin_cpe_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tellin_cpe_metal: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tellin_cpe_1ghz: 31 passed; not applicable: antenna, levels, faults
   PASS hold_buffers 4500 hold buffers in 68008 standard cells (limit 4845)
   PASS liberty_ports: largest difference 0.8 ps over 40 port checks a corner, 0 over the 5 ps tolerance

The final DEFs of the three released levels are byte for byte those of run
20, by the SHA-256 sums that run 20's sign-off reports hold:

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF, runs 20 and 27
   * - ``tellin_cpe``
     - 5b44c9e3ad922fe1...
   * - ``tellin_cpe_eco``
     - 4edeec2d4d5c4437...
   * - ``tellin_cpe_metal``
     - 74a9a7b068fd66a1...

Their GDS files differ from those of the working build, whose DEFs are
run 20's, only in the dates of the library and cell header records, compared
record by record; run 20's own GDS files were not kept.
The grade's final DEF (2e094d383b78984a...) is byte for byte run 26's, and
its views equal the committed ones in ``views/1ghz/``.

CI on a clean clone of a61e020 passed in 20 minutes 30 seconds, beside
this run at the lowest priority, and on commit 41d56ec, alone, in 8 minutes
34 seconds. It now runs the grade's coverage, mutants,
flow through placement, equivalence, early sign-off and floorplan, scan and
Vt checks beside the released levels' lock, design and bench checks and
early sign-off on their synthesized netlists. The released levels' coverage,
mutants and placed-layout checks, which CI ran until release 1.1, run in
``make signoff``.

The commits after a61e020 change the documents and records, list the
mutant that survives on the grade's RTL in ``tb/pending`` (a row of the
project's own, keyed ``grade:``: a row keyed by a configuration's name must
name one of its checks, and the mutants check passes, so such a row stopped
the sign-off command before it ran),
and name the grade's steps in ``tools/README.rst``; no built file changes
with them.


Run 61
------

Commit 0641487, the first release run of five levels, in two lanes side by
side: the three released levels in one, the speed grade and the compact
derivative in the other, each sign-off run at 7 checks at a time. It took
2 hours 16 minutes. The sign-off command's verdicts:

.. code-block:: text

   SIGNOFF PASS tellin_cpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tellin_cpe_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tellin_cpe_metal: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF FAIL tellin_cpe_1ghz (not signed off): 30 passed; failed: frozen; not applicable: antenna, levels, faults
   SIGNOFF PASS tellin_cpe_compact: 30 passed; not applicable: frozen, antenna, levels, faults

The grade's sign-off ran before the other lane had built release 1.1's
final DEF, which the grade's frozen check compares with, and that check
alone failed for want of the file. Commit 611aee0 then ran the grade
after the metal revision in the released lane, an order that was never run
whole, and commit 666800e replaced it with the order of run 70. Run 62 ran the
grade's sign-off command again in the same build, at the release bars,
once release 1.1's final DEF stood:

.. code-block:: text

   SIGNOFF PASS tellin_cpe_1ghz: 31 passed; not applicable: antenna, levels, faults

Every figure of each level equalled the recorded one (``record`` passed on all
five). Of the 68 project checks of the summary, 65 passed; the grade's
sign-off command failed as above and passed in run 62. The compact's two that
fail read OPEN, as ``signoff/pending`` lists them, so the compact is not
signed off:

.. code-block:: text

   OPEN tellin_cpe_compact check-overflow
   OPEN tellin_cpe_compact check-hold-buffers

The final DEFs of the four earlier levels are byte for byte run 27's, and
the compact's is run 59's, by their SHA-256 sums:

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF
   * - ``tellin_cpe``
     - 5b44c9e3ad922fe1..., as runs 20 and 27
   * - ``tellin_cpe_eco``
     - 4edeec2d4d5c4437..., as runs 20 and 27
   * - ``tellin_cpe_metal``
     - 74a9a7b068fd66a1..., as runs 20 and 27
   * - ``tellin_cpe_1ghz``
     - 2e094d383b78984a..., as runs 26 and 27
   * - ``tellin_cpe_compact``
     - 826a99d3723e0c6b..., as run 59

CI on a clean clone of 0641487 passed in 12 minutes, beside this run, and on
bf76d2c, alone, in 13 minutes 11 seconds; the commits after 0641487 change
the sign-off lanes, the documents and the records, and no built file. It runs
the compact's lock, design and bench checks, its flow through placement with
the equivalence proof, early sign-off and its floorplan, pin, scan and Vt
targets, beside the grade's and the released levels' parts.

Run 70
------

Commit 321e16e, the release run of release 1.4, from a clean checkout with
an empty ``build/``, in two lanes side by side: the three released levels in
one, the compact derivative and then the speed grade in the other, the
grade's checks waiting until the first lane had built release 1.1's final
DEF, each sign-off run at 7 checks at a time. It took 2 hours 3 minutes,
with CI on a clean clone of commit bfb52bd running beside it for its first
18 minutes. The sign-off command's verdicts:

.. code-block:: text

   SIGNOFF PASS tellin_cpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tellin_cpe_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tellin_cpe_metal: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tellin_cpe_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tellin_cpe_1ghz: 31 passed; not applicable: antenna, levels, faults
   signoff: released levels exit 0, compact and grade exit 0

Every figure of each level equalled the recorded one (``record`` passed on
all five). Of the 71 project checks of the summary, 68 passed. The three
that fail are the compact's and read OPEN, as ``signoff/pending`` lists
them, so the compact is not signed off:

.. code-block:: text

   OPEN tellin_cpe_compact check-overflow
   OPEN tellin_cpe_compact check-liberty
   OPEN tellin_cpe_compact check-liberty-negative

The final DEFs of the four earlier levels are byte for byte run 61's, and
the compact's is run 69's:

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF
   * - ``tellin_cpe``
     - 5b44c9e3ad922fe1..., as runs 20, 27 and 61
   * - ``tellin_cpe_eco``
     - 4edeec2d4d5c4437..., as runs 20, 27 and 61
   * - ``tellin_cpe_metal``
     - 74a9a7b068fd66a1..., as runs 20, 27 and 61
   * - ``tellin_cpe_1ghz``
     - 2e094d383b78984a..., as runs 26, 27 and 61
   * - ``tellin_cpe_compact``
     - 84073cb606f952fa..., as run 69

CI on a clean clone of commit 527238c, alone, passed in 8 minutes 18
seconds. The commits after 321e16e change the documents, the records and
the tool notes, and no built file.

Release 1.5, run 102
--------------------

Run 102 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit 7fa6f85, with the shared documents beside it, from 21:30 to 23:21
(1 hour 51 minutes). The lanes were those of run 70 with the wide
derivative between the compact and the grade: the three released levels in
one lane, and the compact, the wide and the grade in the other, the grade's
checks waiting for release 1.1's final DEF. Each level's flow ran at 8
threads and each sign-off run with 7 checks at a time.

.. code-block:: text

   SIGNOFF PASS tellin_cpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tellin_cpe_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tellin_cpe_metal: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tellin_cpe_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tellin_cpe_wide: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tellin_cpe_1ghz: 31 passed; not applicable: antenna, levels, faults
   signoff: released levels exit 0, derivatives and grade exit 0

Every figure of each level equalled the recorded one (``record`` passed on
all six; the wide's figures are run 101's). Of the 103 project checks of
the summary, 100 passed. The three that fail read OPEN, as
``signoff/pending`` lists them, so neither derivative is signed off:

.. code-block:: text

   OPEN tellin_cpe_compact check-overflow
   OPEN tellin_cpe_wide check-overflow
   OPEN tellin_cpe_wide check-hold-buffers

The model check's failing case failed as it must on the compact and the
grade (``check-liberty-negative`` PASS), and the compact's model check
itself now passes. The final DEFs of the released levels and the grade are
byte for byte run 70's, the compact's is run 69's and the wide's is run
101's:

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF
   * - ``tellin_cpe``
     - 5b44c9e3ad922fe1..., as runs 20, 27, 61 and 70
   * - ``tellin_cpe_eco``
     - 4edeec2d4d5c4437..., as runs 20, 27, 61 and 70
   * - ``tellin_cpe_metal``
     - 74a9a7b068fd66a1..., as runs 20, 27, 61 and 70
   * - ``tellin_cpe_1ghz``
     - 2e094d383b78984a..., as runs 26, 27, 61 and 70
   * - ``tellin_cpe_compact``
     - 84073cb606f952fa..., as runs 69 and 70
   * - ``tellin_cpe_wide``
     - a24c35789579aefe..., as run 101

An earlier release run of commit 1845bbd was stopped after eight minutes,
when the wide's placed layout was found to fail the early sign-off's tap
check in CI (``runs/wide_floorplan.rst``); the layout was mended, signed off
again (run 101) and run 102 started from the new commit.

CI on a clean clone of commit e0bedaf, alone, passed in 13 minutes 31
seconds, with the wide derivative as a fourth part. The commits after
7fa6f85 change the documents, the records and the pending rows' text, and
no built file.

Release 1.5, run 104
--------------------

A CI run on the commits after run 102 failed, because the machine's disk
was full and every part stopped part-way (``No space left on device``);
CI now stops at once, naming the free space, when under 15 GB are free for
the build, and passed on a clean clone of 3c343c9 in 12 minutes 37
seconds. The wide's layout was then taken further:
trials AE to AG and run 103 (``runs/wide_closure.rst``) brought every hold
class of the wide within its limit, and its overflow to 0, 0, 1 and 1
tracks. Release 1.5 is therefore commit 96832db.

Run 104 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit 96832db, with the shared documents beside it, from 01:12 to 03:45 (2
hours 32 minutes), in the lanes of run 102: the three released levels in one
lane, and the compact, the wide and the grade in the other. Each level's flow
ran at 8 threads and each sign-off run with 7 checks at a time.

.. code-block:: text

   SIGNOFF PASS tellin_cpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tellin_cpe_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tellin_cpe_metal: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tellin_cpe_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tellin_cpe_wide: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tellin_cpe_1ghz: 31 passed; not applicable: antenna, levels, faults
   signoff: released levels exit 0, derivatives and grade exit 0

Every figure of each level equalled the recorded one (``record`` passed on
all six; the wide's figures are run 103's). Of the 103 project checks of
the summary, 101 passed. The two that fail read OPEN, as
``signoff/pending`` lists them, so neither derivative is signed off:

.. code-block:: text

   OPEN tellin_cpe_compact check-overflow
   OPEN tellin_cpe_wide check-overflow

The final DEFs of the released levels and the grade are byte for byte run
70's, the compact's is run 69's and the wide's is run 103's:

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF
   * - ``tellin_cpe``
     - 5b44c9e3ad922fe1..., as runs 20, 27, 61, 70 and 102
   * - ``tellin_cpe_eco``
     - 4edeec2d4d5c4437..., as runs 20, 27, 61, 70 and 102
   * - ``tellin_cpe_metal``
     - 74a9a7b068fd66a1..., as runs 20, 27, 61, 70 and 102
   * - ``tellin_cpe_1ghz``
     - 2e094d383b78984a..., as runs 26, 27, 61, 70 and 102
   * - ``tellin_cpe_compact``
     - 84073cb606f952fa..., as runs 69, 70 and 102
   * - ``tellin_cpe_wide``
     - ec7a6934bd393b66..., as run 103

The run took 41 minutes longer than run 102 on the same lanes; the cause
was not looked into.

CI on a clean clone of commit 3329379, alone, passed in 13 minutes 30
seconds. The commits after 96832db change the documents and the records,
and no built file.

Release 1.6, run 105
--------------------

Release 1.6 mends release 1.1's work choices and STATUS[3] and the
abstracts' reserved tracks (``runs/miss_order.rst``). The machine's build
cache was empty at the start, so every level was built again from the
committed files at 8 threads: the frozen and the changed block's final DEFs
came out byte for byte run 104's (5b44c9e3... and 4edeec2d...).

Run 105 is the sign-off of the six levels in the working build, not from a
clean checkout. A release run with ``--release --record`` together is
refused by the command (CI and releases compare figures with the record),
and a recording run followed by a release run from a clean checkout did not
fit the session. The metal revision, the grade and both derivatives were
laid out from the mended RTL and signed off with ``--record``, each alone
once its layout held. The frozen and the changed block, whose layouts did
not change, had their bench figures recorded with ``--only bench`` and were
then signed off at the release bars. The project's checks ran on every
level in the working build.

The sign-off command on each level, in the order they ran (four of them
two or three at a time, at 5 to 7 checks each):

.. code-block:: text

   SIGNOFF PASS tellin_cpe_1ghz: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS tellin_cpe_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS tellin_cpe_metal: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS tellin_cpe_wide: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS tellin_cpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tellin_cpe_eco: 31 passed; not applicable: antenna, levels, faults

The first ``--release`` run of the changed block was stopped by the
machine's memory (the kernel killed it with four sign-off runs and the
project's checks side by side) and was run again with 4 checks at a time.
The project's checks ran on the four new layouts, every one passing but
the compact's and the wide's overflow, which read OPEN. On release 1.0's
levels, whose layouts are unchanged, the frozen block's scan, reset,
threshold, clock and floorplan checks and the changed block's hand-off,
abstract and model checks ran again and passed.

.. list-table:: Final DEFs of run 105
   :header-rows: 1

   * - Level
     - Final DEF
   * - ``tellin_cpe``
     - 5b44c9e3ad922fe1..., as run 104
   * - ``tellin_cpe_eco``
     - 4edeec2d4d5c4437..., as run 104
   * - ``tellin_cpe_metal``
     - 8ea66df5f13f439b...
   * - ``tellin_cpe_1ghz``
     - f5a8d057055db268...
   * - ``tellin_cpe_compact``
     - 19795f88d2ac4f11...
   * - ``tellin_cpe_wide``
     - 6630691f7330407f...


Two levels needed a second layout before they passed. The metal revision's
first sign-off failed one item, the port buffer check on ``dma_rid[3]``:
the setup repair after the clock tree had rebuilt the port's inverter into
the AO22 behind it. Its settings now hold the ports' buffers around that
repair, as the compact's do. The wide's first sign-off failed slew at SS on
four pins of the ``test_mode`` net (388 ps at ``u_clock_divider``'s clock
gate against 320), which the post-route timing had not counted because case
analysis makes the net constant. The timing stage now counts the slew of
the test pins' nets with their case analysis lifted, and the ECO round
repairs them; the compact's counts stay 0 and its final DEF is unchanged.

CI on a clean clone of commit adf9b17 passed in 23 minutes 54 seconds, with
the changed block's sign-off run beside it. The commits after adf9b17
change the README and this record, and no built file.
CI on a clean clone of commit 7425101, alone, passed in 22 minutes 11
seconds; the commit after it adds this line only.

Release 1.7, run 106
--------------------

Release 1.7 mends the allocation order of release 1.6's RTL for misses that
all fall in one set (``runs/one_set.rst``). Run 106 is ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of commit 877041f, with an
empty ``build/``, at 8 threads. Before it, the metal revision, the grade and
both derivatives were laid out from the mended RTL in the working build, and
the sign-off command recorded their figures with ``--record`` on its bench,
size, layout and timing groups (commit 877041f). The grade's first layout
failed hold there, by 3.3 ps at FF on five data inputs of a write-back
register file, and was laid out again with the compact's post-route stages.

Every level passed at the release bars, with its figures within the record
(equal to the recorded ones, the die area of the compact and the wide read
48,307 um2 against 48,306.5), in the order the two lanes finished them. The
record line is each new level's; the frozen block's has 21 items:

.. code-block:: text

   SIGNOFF PASS tellin_cpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tellin_cpe_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tellin_cpe_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tellin_cpe_wide: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tellin_cpe_metal: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tellin_cpe_1ghz: 31 passed; not applicable: antenna, levels, faults
   PASS  record       22 of 22 items passed, 0 s

Every final DEF came out byte for byte that of the working build's layout:

.. list-table:: Final DEFs of run 106
   :header-rows: 1

   * - Level
     - Final DEF
   * - ``tellin_cpe``
     - 5b44c9e3ad922fe1..., as runs 104 and 105
   * - ``tellin_cpe_eco``
     - 4edeec2d4d5c4437..., as runs 104 and 105
   * - ``tellin_cpe_metal``
     - 1d04241ae9323956...
   * - ``tellin_cpe_1ghz``
     - a2ee6f787ebacf34...
   * - ``tellin_cpe_compact``
     - 398d84c9553a5c08...
   * - ``tellin_cpe_wide``
     - 2656b421477ad36c...

The run took 185 minutes. The project's checks passed on every level but
five, which read OPEN as ``signoff/pending`` lists them: the compact's
overflow (1, 1, 3 and 1 tracks), and the wide's overflow (1, 1, 2 and 0),
hold buffers (the port class at 1,628 of 1,500), floorplan and band checks
(the north strip's density at 60.1% of 60%). The wide's two new misses are
of the new layout; release 1.6's layout met both (``runs/one_set.rst``).

.. list-table:: Run 106 against release 1.6's layouts (run 105)
   :header-rows: 1

   * - Level
     - Setup SS (ps)
     - Hold FF (ps)
     - Placed cells
     - Power (mW)
     - Hold buffers
     - Overflow
   * - ``tellin_cpe_metal``
     - +81.7 (+54.3)
     - +5.4 (+6.4)
     - 69,436 (68,116)
     - 115.4 (115.1)
     - 6,983 (6,240)
     - 202 on a whole-block route (255)
   * - ``tellin_cpe_1ghz``
     - +47.4 (+59.6)
     - +3.9 (+0.6)
     - 66,930 (65,765)
     - 127.5 (127.6)
     - 4,085 (3,182)
     - 123 after repair (205)
   * - ``tellin_cpe_compact``
     - +86.8 (+67.1)
     - +5.7 (+6.7)
     - 66,071 (65,026)
     - 116.1 (115.1)
     - 2,565 (2,477)
     - 1, 1, 3, 1 (2, 2, 8, 4)
   * - ``tellin_cpe_wide``
     - +53.9 (+89.8)
     - +6.3 (+2.2)
     - 65,300 (64,953)
     - 99.7 (99.1)
     - 2,859 (2,536)
     - 1, 1, 2, 0 (0, 0, 2, 0)

The sign-off command's mutant draw on the metal revision, the grade and the
compact now leaves only the mutant that the proof shows equivalent (the
reference-clear load, ``runs/mutant_proof.rst``), and on the wide also the
wrapper's test-mode gate, which the data banks' bench catches.

CI on a clean clone of commit 877041f passed in 31 minutes 46 seconds, with
run 106 beside it.
CI on a clean clone of commit f3c3ab6, alone, passed in 26 minutes 53
seconds; the commit after it adds this line only.

Release 1.8, run 108
--------------------

Release 1.8 mends the supply grid of every level: over the two register
files on the core's south edge, the lowest row of V8 cuts under each M8
strap stood 9 nm past the lower end of the M9 straps (y = 2.151 um), and
each pad left two 29 nm M9 edges against the kit's minimum feature length
of 40 nm (M9.L.1; design review row 93). A row of cuts now stands only where
its M9 pads lie within the M9 strap: the four levels in release 1.0's
outline lose 55 cuts each, the compact 42 and the wide 34, all at y = 2.142
um, and each M8 strap keeps its other rows.

Run 107 laid every level out again in the working build from commit
39abbd5 at 8 threads, and release 1.7's layouts were built again beside it
from commit d93ff18, their final DEFs byte for byte those of run 106. Every
cell stands where it stood in release 1.7. The frozen block, the metal
revision and the wide differ in the removed cuts alone; the compact also in
the routing of 2 signal nets, the grade in 7, and the changed block in
1,617 of its 70,913 nets, which the late change's detailed route on the
frozen layout, changed only in the cuts, lays differently. The hand-off
abstracts lose the overhanging M9 pads, and the changed block's timing
models move by up to 2.0 ps at SS (1.6 at TT, 1.4 at FF); the other models
are unchanged (commit a4498dd). Run 107's own sign-off was stopped after
two levels' first groups, in favour of the release run.

Run 108 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit e66ef16, with an empty ``build/``, at 8 threads. Every final DEF came
out byte for byte that of run 107:

.. list-table:: Final DEFs of runs 107 and 108
   :header-rows: 1

   * - Level
     - Final DEF (SHA-256)
   * - ``tellin_cpe``
     - 23d3899f1765da1f...
   * - ``tellin_cpe_eco``
     - dfaab0a1b9e9ec69...
   * - ``tellin_cpe_metal``
     - 27a589fe37aed679...
   * - ``tellin_cpe_1ghz``
     - 88daab5e6f301837...
   * - ``tellin_cpe_compact``
     - dc0e0d04377550d6...
   * - ``tellin_cpe_wide``
     - 97b9a92d2219bde2...

The run took 154 minutes. The command passed on every level at the
release bars, with its figures within the record:

.. code-block:: text

   SIGNOFF PASS tellin_cpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tellin_cpe_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tellin_cpe_metal: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tellin_cpe_1ghz: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tellin_cpe_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tellin_cpe_wide: 30 passed; not applicable: frozen, antenna, levels, faults

The record item passed with 21 of 21 items on the frozen block and 22 of 22
on each other level.

``make check-short-edges`` passed on every level's final GDS, with no M8 or
M9 edge under 40 nm and no M8 or M9 gap under 46 nm over the whole die, and
its negative case failed both drawn faults on each. Run on the M8 and M9
shapes of release 1.7's frozen floorplan, the check gives the 108 short M9
edges. The project's checks passed on every level but the five that
``signoff/pending`` lists, as in run 106: the compact's overflow (1, 1, 3
and 1 tracks), and the wide's overflow (1, 1, 2 and 0), hold buffers (the
port class at 1,628 of 1,500), floorplan and band checks (the north strip
at 60.1% of 60%).

Every figure that the command records is unchanged from release 1.7 but
the changed block's timing, from its new late-change routing:

.. list-table:: The changed block, run 108 against release 1.7's recorded figures
   :header-rows: 1

   * - Figure
     - Run 108
     - Release 1.7
   * - Setup slack, func SS / TT / FF
     - +71.8 / +196.7 / +264.8 ps
     - +73.3 / +200.7 / +265.3 ps
   * - Hold slack, func SS / TT / FF
     - +23.9 / +13.1 / +2.6 ps
     - +24.5 / +11.7 / +1.4 ps
   * - Port register skew
     - 27.8 ps
     - 27.6 ps

Its power (115.1 mW), wire length (1,123,337 um), clock slew (48.3 ps at
TT) and register skew in the clock report (194.2 ps at SS) are those of
release 1.7. Its timing figures were then recorded with ``signoff run
signoff/tellin_cpe_eco.toml --only timing --record`` in the working build,
whose final DEF is run 108's: setup slack 0.071845 ns and hold slack
0.002638 ns in ``runs/signoff.csv``, its other five timing figures as before.

The sign-off command's DRC was also run again in the working build, whose
final DEFs are run 108's, with ``--only drc --seed 1`` on the four levels
in release 1.0's outline and ``--seed 22`` on the compact and the wide,
each with its own ``--out``. These seeds' windows cover the first places of
release 1.7's fault, at (63.352, 2.136) um on the four and at (30.678,
2.136) and (37.240, 2.136) um on the compact and the wide: the deck's
markers of the rules that stock blocks break lie within 2 um of each. All
six runs passed, with 120 of 600 windows read on each of the four and 100
of 500 on each derivative, and no marker outside those rules.

CI on a clean clone of commit 3a7fddb passed in 32 minutes 11 seconds, with
run 108 beside it. CI on a clean clone of commit b8d9837, alone, passed in
15 minutes 58 seconds; the commit after it adds this paragraph and its line
in the README only.
