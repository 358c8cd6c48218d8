Surviving mutant of the migration controller
============================================

The mutant run of the sign-off command leaves one survivor in both designs:

.. code-block:: text

   note: survivor 30 (all): rtl/cpe_migrate.sv:335: 'window_open && cycle == 3'd1' stuck at 1 as
   the condition of 'if (window_open && cycle == 3'd1) begin', in the logic of u_migrate.reference_clear

With the mutant, ``reference_clear`` takes ``sweep_clear`` in every cycle
instead of at W1 only. The register is read once, as part of the flag write
mask at W4, so the mutant differs from the design only when the sweep of W3
clears other reference bits than the sweep of W1. ``make prove-mutant``
proves that no testbench can tell the two apart at the ports of the block,
under four constraints that the rest of the block puts on the inputs of
``cpe_migrate``. No test was written for it.

Cause
-----

Aging can clear the reference bits of the window's set between W1 and W3
(Tellin-CPE specification, section Reference aging). When it does so at W0 or
W1, the sweep of W3 finds no reference bit set and clears none, while the
sweep of W1 cleared some. The flag write mask at the port of ``cpe_migrate``
then differs at W4, so the mutant is visible at the unit's own ports. The
first counterexample of the raw comparison (task ``raw_flag_write``) shows it:

.. list-table::
   :header-rows: 1

   * - Window cycle
     - Flag word read (set 0)
     - Event
   * - W0
     - ``0x9ab``
     - aging clears set 0
   * - W1
     - ``0x9a0``
     - original sweep takes ``flags`` of W0, ``reference_clear`` = ``0xb``
   * - W3
     - ``0x9a0``
     - mutant sweep, ``reference_clear`` = ``0x0``
   * - W4
     - ``0x9a0``
     - write mask ``0x1d8b`` against ``0x1d88``

The bits that only the original clears are those that aging has already
cleared. Nothing else writes the word while the window is open, so the word
that the line flags store is the same for both, and nothing at the block's
ports changes. Aging met the window's set 35 times in the set_conflict run,
which is why the mutant survives even though its cause occurs in the
testbench.

Proof
-----

Two copies of ``cpe_migrate`` are driven by the same free inputs: the design
and a copy with ``formal/reference_clear.patch`` applied, in which the
register is loaded by a process of its own. Both start in one common,
otherwise free state, and the core reset is high in the first cycle. Every
output is compared in every cycle. The flag write mask and value are
compared by the word that they write, formed as ``cpe_line_flags`` forms it
from the word read, aging and the write. This is exact, because
``flag_read_set`` and ``flag_write_set`` are both the window's set, which is
asserted too. For the induction every register and clock gate latch except
``reference_clear`` is asserted equal in both copies.

The clock gates use the testbench's model of ``ICGx1_ASAP7_75t_R``, with
SymbiYosys in multiclock mode (two steps a clock cycle). The proof is
unbounded, by k-induction with yosys-smtbmc and Z3 at 14 steps. The same
harness runs on the frozen RTL and on the changed RTL (``make eco-sources``,
with ``CPE_FORWARD`` for the ``forward_read`` output and the two forward
registers).

The changed ``cpe_migrate`` differs from the frozen one by the
``forward_read`` output, the ``forward_hit`` and ``forward_made`` registers and
the window end at W5 or W6. The lines of the mutant are the same (335 and
338). One harness covers both, but each design is proved in a task of its
own.

Constraints
-----------

.. list-table::
   :header-rows: 1

   * - Name
     - Constraint on the inputs of ``cpe_migrate``
     - Reason
     - Checked
   * - ``scan_mode``
     - ``scan_en`` is low.
     - Functional mode. The scan enable is high only while the chains
       shift.
     - Every testbench run
   * - ``tag_hold``
     - After a cycle with the window open and ``tag_hot_ce`` low,
       ``tag_hot_rdata`` is unchanged.
     - ``cpe_req_pipe`` drives the hot tag macro's enable from the window
       while it is open, and a window opens only after tag initialization.
       The macro changes its read data only on a read.
     - Proved on ``cpe_req_pipe`` (enable from the window, window only
       after initialization); every testbench run
   * - ``flag_aging_only``
     - After a cycle with the window open, no reset and no flag write of
       ``cpe_migrate``, ``flag_read`` of the same set is unchanged, or has
       its reference bits cleared where aging hit the set.
     - ``cpe_line_flags`` writes a word only for the pipeline, the
       migration controller, aging or reset. The pipeline is drained before
       a window opens and issues nothing while it is open, so it writes no
       flags then.
     - Proved on ``cpe_line_flags`` (word changes only by aging) and on
       ``cpe_req_pipe`` (no flag write while a window is open); every
       testbench run
   * - ``pin_hold``
     - While the window stays open, ``pinned_ways`` of the same set is
       unchanged.
     - An entry of ``cpe_tracker`` starts pinning only at the allocate done
       of a window and stops only when it retires or a window invalidates it,
       and each done closes its window in the next cycle. An entry retires
       only after its last replay has issued, and no request issues in a
       window. Fills keep an entry pinning, as does a write-back release.
     - Every testbench run only

Each constraint is needed: without any one of them the same harness finds a
counterexample at W4 of the first window after reset. ``make
check-mutant-environment`` runs the twelve testbench runs on both designs
with ``formal/migrate_environment.sv`` bound into ``cpe_migrate``. It checks
the four constraints as the proof states them, and found no violation in
96,496 window cycles of the frozen design and 121,170 of the changed one.

Results
-------

The tasks ran four processes at a time. Each time is the task's wall-clock
time in that run, and it varies with the load of the others.

.. list-table::
   :header-rows: 1

   * - Task
     - Expected
     - Result
     - Time
   * - ``migrate_mutant_frozen``
     - PASS
     - successful proof by k-induction
     - 58 s
   * - ``migrate_mutant_changed``
     - PASS
     - successful proof by k-induction
     - 35 s
   * - ``window_sources_req_pipe``
     - PASS
     - successful proof by k-induction
     - 1 s
   * - ``window_sources_line_flags``
     - PASS
     - successful proof by k-induction (depth 4)
     - 166 s
   * - ``migrate_mutant_free_scan_en``, ``free_tag_read``,
       ``free_flag_read``, ``free_pins``
     - FAIL
     - ``flag_word_equal`` fails at step 13
     - 34 to 73 s
   * - ``migrate_mutant_raw_flag_write``
     - FAIL
     - ``flag_write_equal`` fails at step 13 (the trace above)
     - 73 s
   * - ``window_sources_req_pipe_ce_ignored``
     - FAIL
     - a window with the tag enable high, found by PDR after the 256
       cycles of tag initialization
     - 6 s
   * - ``window_sources_line_flags_pipe_ignored``
     - FAIL
     - ``aging_only`` fails at step 3 on a pipeline write
     - 12 s

The whole of ``make prove-mutant`` took 4 minutes. A run with two tasks in
the wrong lists (the raw comparison as a proof, the changed design as a
negative) printed FAIL for both and ended with exit status 2. ``make
check-mutant-environment`` takes about 6 minutes, and its negative case
(``make check-mutant-environment-negative``, no aging allowed) reports 28
violations in the set_conflict run.

Not covered
-----------

- ``pin_hold`` is checked by simulation only. A proof would need the
  tracker, the parked queue, the pipeline and the DMA master together, with
  the rule that fills arrive only for fetching entries.
- That the tag macro holds its read data between reads is taken from its
  model (``tb/macros/fakeram_256x64.sv``), which the proof on
  ``cpe_req_pipe`` leaves out.
- The wiring of the units in ``tellin_cpe`` (one core reset, ``window_open``
  from the pipeline to both units, the flag sets) was read, not proved.
- The negative cases of the two driving units are found by ABC's PDR. The
  trace of the flag case is replayed with Z3; the trace of the pipeline case,
  259 cycles long, is not replayed.
- The proof holds in functional mode only.
