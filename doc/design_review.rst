Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a failing case,
and the plan was then fixed. Findings 12 to 17 come from a second reading of
the plan. The specification later replaced several mechanisms of the plan.
Migration windows replaced demote entries and tag merging, admission replaced
retry lists, and acceptance-order issue replaced round-robin issue. The
changed plan was reviewed again in the same way, which gave findings 18
onwards.

Bench runs are named by their plusargs (``test=NAME``). The protocol models
are ``model/messages.m`` and ``model/pipeline.m``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Finding and failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A held update was overtaken. An update of B matched a live entry and
       waited at its port while a later lookup of B parked, replayed and
       returned B without the update.
     - serious
     - The held update leaves a marker in the entry's parked list at its
       arrival position, and the marker replays in order and writes it.
     - ``test=mixed`` (update during a demotion and during a fetch, then a
       lookup), both models
   * - 2
     - A neighbouring request escaped the match. A lookup of A missed at
       edge 2 while an update of A, one cycle behind, was matched against
       the entries live at edge 1, read the old tags and allocated a second
       way for A.
     - serious
     - A port request does not issue behind a port request of the same
       handle in stage 1, and the match covers the stage 2 double miss.
       An assertion at the compare stage fails if a handle hits two ways.
     - ``test=mixed`` (lookup and update of one handle in consecutive
       cycles, both orders, as a double miss and as a victim hit),
       ``model/pipeline.m``
   * - 3
     - A tag word was rewritten from a stale read. The tag macros have no
       write mask, and two double misses of one set each wrote a word built
       from the same old read, so one way reverted to a demoted handle.
     - serious
     - Tags are written only inside migration windows, one at a time, each
       from a tag read in the same window with the pipeline drained. The
       project models all macros itself, because the shipped models OR a
       write into the old word.
     - ``test=set_conflict``, ``model/pipeline.m`` with whole tag words
   * - 4
     - Every way of a set pinned. Four live fetches in one set pinned all
       hot ways, and the next double miss there could neither allocate nor
       park.
     - serious
     - The miss takes its entry in the allocate state and parks on it. Its
       window starts once a way of the set unpins. Victim ways are never
       pinned, because demotion finishes inside one window.
     - ``test=set_conflict`` (three, then five absent handles of one set in
       one round trip), deadlock check of both models
   * - 5
     - Two write-backs of one handle on different AXI IDs. The host could
       complete the newer write first and keep the older record.
     - serious
     - All writes use AWID 0, so writes complete and free in order, and
       the match names the youngest entry.
     - ``test=writeback``, ``model/messages.m``
   * - 6
     - The register clock's phase was not fixed at the boundary. A divider
       inside the block started on either edge after reset, so the chip's
       register bus master was on the other phase half the time.
     - serious
     - ``clk_reg_en`` from the chip's clock controller opens the divider's
       clock gate, and the chip's master uses the same enable.
     - ``test=csr`` (master started on both phases), sign-off timing of
       ``clk_reg_en`` and ``csr_*``
   * - 7
     - Core reset alone with AXI transfers outstanding dropped a W beat
       before its handshake, and stale R and B later reached new entries.
     - serious
     - On ``rst_n`` alone the DMA master completes owed AW and W from its
       registers and drops R and B of transfers issued before the reset.
       Its bookkeeping is cleared only by the chip reset.
     - ``test=reset_core`` under the AXI4 protocol monitor
   * - 8
     - Register reset alone cleared the table base in use, so transfers went
       to address 0 while the core ran on.
     - serious
     - ``csr_rst_n`` alone resets only the AXI4-Lite interface state.
     - ``test=reset_reg`` (every AR and AW address checked)
   * - 9
     - A tracker reserve at admission closed the ports at 11 busy entries
       of 16, so fetches in flight settled near 10.
     - serious
     - The reserve counts only the port requests actually in stages 1 and
       2, so every entry can carry a fetch.
     - ``test=fetch_rate`` (900 cycles of read latency, fetches per
       microsecond)
   * - 10
     - A fixed slot parity added a cycle to a lone lookup, and a bench on
       one phase never showed it.
     - serious
     - One issue a cycle in acceptance order, lookup first on a tie, with
       the data access exactly two cycles after the tag read.
     - ``test=workload`` (single hits on even and odd edges, streams
       shifted by one cycle, with ``hit_latency_cycles`` as the maximum)
   * - 11
     - Raising the tracker entries toward the cell count could be read as
       logic added for size.
     - minor
     - No change. The requirements size the block by the entry count
       within 8 to 32, and each entry carries a fetch in flight. The count
       chosen and its cell figure are recorded.
     - Cell counts in the run record, ``test=fetch_rate``
   * - 12
     - Write-back IDs were given two schemes (the write-back index against
       one constant ID), and with the index an old record could overwrite a
       newer one.
     - serious
     - One constant AWID. Responses free the oldest issued entry.
     - as row 5
   * - 13
     - Fetch entries could fill the tracker while each waited for a second
       entry to demote an occupant, and no entry ever freed.
     - serious
     - Demotion, eviction and swap take no entry. They finish inside one
       migration window, so a fetch entry never waits for another entry.
     - ``test=set_conflict``, ``test=full``, deadlock check of both models
   * - 14
     - An update that hit a victim record during its eviction was lost,
       because the slot was chosen while the update was past the match.
     - serious
     - Slots are chosen inside a window, after the pipeline has drained, so
       every issued request to the set has finished its access.
     - ``test=set_conflict``, ``model/pipeline.m``
   * - 15
     - Requests waiting for a tracker entry (retry list, update register)
       were outside the match and could be overtaken by later requests of
       their handle.
     - serious
     - No request ever waits for an entry. Admission keeps an entry for
       every port request in flight, and the only waiting request, the held
       update, sits in a live entry's list.
     - ``test=full``, ``model/pipeline.m``
   * - 16
     - Two updates already in the pipeline could both need the single
       update register.
     - serious
     - An update issues only while the register is free, and a matching
       update takes it at the match edge, so a second one cannot issue.
       Parked descriptors are reserved for every port request in flight.
     - ``test=full``, ``test=mixed``, ``model/pipeline.m``
   * - 17
     - Round-robin issue reordered a lookup and an update of one handle
       accepted in different cycles.
     - serious
     - Issue follows acceptance order across the ports. Only a lookup and
       an update accepted in the same cycle are ordered by rule (lookup
       first).
     - ``test=mixed`` (consecutive cycles, both orders),
       ``model/pipeline.m``
   * - 18
     - The invalidation window raced with parks. While the window of a
       failed entry waited for its steal threshold, an update of the handle
       parked its marker, and the window then invalidated the slot and
       retired the entry with the marker still listed.
     - serious
     - The window checks the list again after the drain and is released with
       nothing written if a descriptor has arrived. The entry retires in the
       window's last cycle, before issue resumes.
     - ``test=dma_error`` (update of the failed handle during the wait),
       ``model/pipeline.m``
   * - 19
     - A lookup accepted after the error responses was still answered with
       the error, against the interface rule that the next lookup reads host
       memory again.
     - serious
     - The interface states the window in which the error can still be
       returned (200 cycles after the failed read's response).
     - ``test=dma_error``
   * - 20
     - The same-handle stall halved the hit rate for a lookup and an update of
       one connection together every two cycles (225 M/s against 450 M/s).
     - serious
     - The stall is replaced by a registered same-handle bit resolved in
       stage 1: a request behind a double miss of its handle parks on that
       miss's entry.
     - ``test=workload`` (pairs naming one handle), ``test=mixed``,
       ``model/pipeline.m``
   * - 21
     - A chip reset, or a short overlap of the two resets, cleared the DMA
       bookkeeping with reads outstanding, and a stale response later filled
       a new entry of the same ID.
     - serious
     - The chip reset is also the host side's reset of the DMA port, and the
       resets overlap by the chip reset time or not at all (integration rule).
     - ``test=reset_both``
   * - 22
     - A core reset alone could withdraw an AXI valid before its handshake.
     - serious
     - A presented transfer is held until its handshake and counts as
       issued. AW runs at most one write ahead of W.
     - ``test=reset_core`` under the AXI4 protocol monitor
   * - 23
     - The changed plan gave no floorplan.
     - serious
     - The specification's floorplan section was restored from the plan.
     - ``make check-floorplan``
   * - 24
     - The sustained workload was not defined closely enough to test (victim
       hits start swap windows), and the reasons a ready drops were not all
       listed.
     - minor
     - The interface defines the workload on hot-tier handles and lists the
       reasons.
     - ``test=workload``
   * - 25
     - Requests accepted in the cycles after ``rst_n`` falls, before the
       synchronizer asserts the reset, were not defined.
     - minor
     - The interface says readies fall within 3 cycles and such requests are
       lost.
     - ``test=reset_core``
   * - 26
     - Update acceptance can wait on the response ready, through acceptance
       order, so an engine that waits for its update before taking responses
       deadlocks.
     - minor
     - No change in the design. The interface makes it an integration rule.
     - integration notes
   * - 27
     - Some counters and the DMA idle bit were not defined closely enough to
       check.
     - minor
     - Each is defined by the handshakes it counts.
     - ``test=csr``
   * - 28
     - Taking the table base at the address handshake conflicts with keeping
       the address stable while valid is high.
     - minor
     - The base is taken when the address is formed and held to the
       handshake.
     - AXI4 protocol monitor in every run
   * - 29
     - The documents disagreed on which signal opens the clock gates in test,
       and did not list the inputs that do not land in a flip-flop.
     - minor
     - ``scan_en`` is the test enable of the register banks' gates and
       ``test_mode`` that of the divider. The unregistered inputs are listed.
     - shift mode sign-off, scan shift simulation
   * - 30
     - The late change needs more than the fill mux (a shared read port on
       the write-back macros, a stored write-back index).
     - minor
     - The specification lists what the change touches. The frozen design is
       unchanged.
     - the sign-off configuration of the late change
   * - 31
     - The response buffer depth was not given, and an append and a replay
       read of the same descriptor at one edge would read the old word.
     - minor
     - The buffer holds 5 entries. A descriptor is read no earlier than the
       cycle after it is written.
     - ``test=full``, ``test=mixed``

Late change
-----------

The late change was reviewed in the same way, by reading the requirements,
the specification and the interface document alone, with the change in their
sections Late change and Misses against a held write-back. No RTL, testbench
or model was read. The review worked its cases edge by edge from the
specification's quiet-case latency table, and recomputed the forward latency
and the instance estimate. It showed the faults below and no other wrong
record, lost or reordered response, hang or broken AXI rule. The change as
specified keeps no write-back index per tracker entry, which row 30 expected.

Rows 39 and 40 come from layout trials of the change, not from the reading.
Row 39 moved the forward from the hot write bus to the DMA master's read data
register, and row 40 gave the youngest-entry finder a cycle of its own. Each
new design was checked against rows 32 to 38, the AXI4 rules for RREADY and a
core reset in each cycle of a forward, and rows 33, 36 and 38 were revised for
it. Neither has yet been reviewed by readers who had no part in it.

The changed design is tested by a patched copy of the bench, and its cases
are named below by run and case.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Finding and failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 32
     - The write-back match handle register had no stated owner from W0 to
       W2, and the write-back wait poll was kept unchanged. Lookups of X (set
       0x10) and Y (set 0x20), one cycle apart, each met a held write-back.
       If the poll loaded Y at the end of W1 of X's window, W2 registered the
       match of Y, and X got Y's record until its next update.
     - serious
     - The specification states the frozen rule for both levels. While a
       window is open the register takes the window's handle at every edge,
       and the poll releases an entry only from a compare that it loaded
       itself, outside windows. No handle register is added.
     - ``test=forward`` case: two double misses one cycle apart in different
       sets, each with a held write-back, each lookup checked against its
       own record
   * - 33
     - The rules for a held write-back contradicted each other. A B taken 4
       cycles after the lookup handshake freed the entry before W2, so the
       entry fetched (an AR, FETCHES one, the response at 27 + L), while three
       rows and the Order table promised no AR, no fetch and 19 cycles.
     - minor
     - One rule: either no AR and the held record, or the B first and then
       one AR, and never an AR when the B follows the response. In the quiet
       case a B at 8 cycles or later gives the forward, answered in 24 cycles
       since row 40, and one at 7 or earlier an AR and 27 + L. The other rows
       follow it.
     - ``test=forward`` case: B of the held write-back swept from 1 to 20
       cycles after the lookup handshake, with AR, FETCHES, record and
       latency checked at each offset
   * - 34
     - The frozen latency for a write-back held at W2 was one cycle high for
       a B 8 cycles after the lookup (28 + L against 27 + L), because
       ``tellin_cpe`` chooses write-back wait from the match of W4.
     - minor
     - The frozen rows are conditioned on the W4 match (a B at 10 cycles or
       later). The floor becomes 30 + L, because the poll loads the handle
       register only after the window, and the poll's wait of up to
       ``TRACKER_ENTRIES`` - 1 cycles is given as a range.
     - ``test=forward`` case: the same sweep on ``tellin_cpe`` against the
       frozen rows
   * - 35
     - A write error before W2 gave an outcome that the interface did not
       allow. No forward was made and the fetch returned the host's undefined
       record of H, while the error row allowed only the held record.
     - minor
     - The error row gives both outcomes, the held record with the error bit
       clear, or what the host returns after the B and an AR.
       DMA_WRITE_ERRORS counts one in both.
     - ``test=forward`` case: SLVERR on the held write-back before W2, and
       after the lookup's response
   * - 36
     - The two new single-cycle paths, the finder in W2 and the forward data
       in W4, had no timing budget, and the split of the compare between W1
       and W2 was not stated. The repair margin rests on both.
     - minor
     - The paths are given in the specification with their arrival in the
       synthesized netlist. Since row 39 the forward data ends at the DMA
       master's read data register beside the write-back macros (265 ps).
       Since row 40 the compare ends at a register in W2 (484 ps) and the
       finder runs alone in W3 (764 ps), the tightest path of the change.
     - setup sign-off of ``tellin_cpe_eco`` at the slow corner
   * - 37
     - The pointer that feeds the DMA master had two names, and "the W4 edge
       that writes it" left the start of occupancy open by one edge.
     - minor
     - One name, the issue pointer. An entry is occupied from the edge that
       ends W4 and is free one edge after its write response.
     - ``test=forward`` case: lookup start swept around the AW of the held
       write-back, so that W3 meets the hand-off of its entry
   * - 38
     - The instance estimate had no line for loading X into the match handle
       register at W0 and holding it against the poll.
     - minor
     - The line is added at no cost, because the frozen register already
       takes the window's handle in every window cycle. With the design of
       row 40 the total is 1,156, which leaves 344 for repair.
     - changed-instance count of the ``tellin_cpe_eco`` sign-off run
   * - 39
     - The forward onto the hot write bus could not be placed beside the
       write-back macros. In the frozen layout the roots of the hot write bus
       (the last gates before the buffer trees into the write data pins of
       the eight hot macros) lie all over the data block, at x 95 to 198 um
       in every row, while the write-back macros and the ECO region are at x
       220 to 246 um. A trial with the 261 selects in the ECO region needed
       2,589 repair buffers, missed setup by 180 ps and left 3,700 router
       violations, against a limit of 1,500 changed instances.
     - serious
     - The forward goes through the DMA master's read data register, which
       sits beside the write-back macros at x 237 to 285 um. The register
       takes the forward read data at the end of W4 with the window's entry
       and error bit 0, ``dma_rready`` is low for that one cycle, and the
       entry completes through the fill path without an AR. The hot write
       bus is left as frozen. The forward is answered in 23 cycles instead of
       19, and the estimate is 1,007 instances added or changed.
     - changed-instance count and setup of the ``tellin_cpe_eco`` sign-off
       run, ``test=forward`` cases with ``dma_rready`` low in exactly one
       cycle per forward
   * - 40
     - The compare and the finder did not fit in one cycle in the layout. A
       trial of the design of row 39 missed setup by 270 ps on the path from
       ``u_migrate.writeback_match_handle``, placed in the middle of the
       block, through the 64 handle compares of the write-back buffer in the
       east band, about 130 um away, and the finder into
       ``u_wb.forward_slot``. Repair spent 1,887 cells on it without closing
       it, against a limit of 1,500 changed instances.
     - serious
     - The 64 match bits and a copy of the tail pointer are registered at
       the end of W2 beside the comparators. The finder runs from them in W3
       and loads ``forward_slot``, the forward read moves to W4, and the read
       data register takes the forward at the end of W5 with ``dma_rready``
       low in W5. A window with a forward gets a W6, so that its release meets
       the fill and no AR is issued. The B cutoff stays at 8 cycles, the
       forward is answered in 24 cycles instead of 23, and the estimate is
       1,156 instances. Synthesis estimates 78 ps left on the finder.
     - changed-instance count and setup of the ``tellin_cpe_eco`` sign-off
       run, ``test=forward`` cases with a response at 24 cycles and
       ``dma_rready`` low from 11 to 12 cycles after the lookup handshake

Metal revision
--------------

The metal revision was reviewed by reading the interface sections Registers
and Resets, the specification sections Metal revision and Clocks, resets and
modes, the RTL patch, the register block, the clock divider, the functional
constraints, the tap finder and the layout stage, with the stage's log and
timing report. The tapped nets and the new D inputs were evaluated on the
released and the metal netlists from the library's cell functions, and the new
paths were timed on the metal layout with its extracted parasitics at the slow
and fast corners. The layout and the sign-off of ``tellin_cpe_metal`` were not
run, and neither was the testbench of the level. The reading was of the
stage's first form, which took the tracker term from the free-entry adder and
the decode from the NOR2 and inverter rows. Rows 41 to 44 changed the stage as
each row's fix says, and the tap finder and the interface now follow
``live_count``.

The read path samples as the interface states. With ``clk`` edges numbered so
that ``clk_reg`` rises on the even ones, a read whose address is accepted at
edge 2k loads ``csr_rdata`` at edge 2k + 2 from ``read_index`` of edge 2k and
the core registers as edge 2k + 1 left them. A change at edge 2k + 1 is
therefore seen and one at edge 2k + 2 is not. The paths from ``clk`` registers
need exactly one ``clk`` period, from edge 2k + 1 to 2k + 2, so no multicycle
or false path may be applied to them, and the ``read_index`` paths have 2,222
ps without an exception. Hold at the shared edge is met (104 ps at the fast
corner). No new gate drives a clock, a clock gate enable or a reset, and the
D inputs that the gates reach load only when ``read_fire`` opens their gate.

The decodes and bits 2 and 24 are right. Over all 1,024 values of
``read_index`` the STATUS term is 1 only at 1 and the PARAMETERS term only at
6. The write-back tap is ``count`` = 64 over all 128 values of its seven
flip-flops, and OCCUPANCY[23:16] reads the same ``count``, so STATUS[2] is 1
exactly when that field is 64. At offsets 0x004 and 0x018 the old D inputs of
bits 2, 3 and 24 are 0, so the OR leaves every other offset as released. In
the RTL, ``&live`` is the complement of "some entry free" for all eight state
codes, as the interface's "every tracker entry live" requires. The netlist
differs from the released one only at the D inputs of ``csr_rdata[2]``,
``[3]`` and ``[24]`` and at the twelve spares, so the scan chains, their
order, the shift mode and ``test_mode`` are those of ``tellin_cpe_eco``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Finding and failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 41
     - STATUS[3] reads 1 with the tracker empty. The tapped net
       ``_046405_`` is not an OR of the free entries but a term inside the
       adder that counts them, and it is 0 when 0, 8 or 16 entries are free.
       The tap finder drew states with each entry free one time in 70, so no
       state held 8 or 16 free entries, and the released netlist has no net
       that is exactly "some entry free". On the metal netlist the D input of
       ``csr_rdata[3]`` is wrong at offset 0x004 in every evaluated state
       with 8 or 16 entries free (1,153 of 8,192 states). A STATUS read after
       any core reset or in a quiet engine returns bit 3 set.
     - serious
     - Take the term from a register. ``live_count`` never exceeds 16, so
       its bit 4 is 1 exactly when it counts 16 live entries, and a copy of
       that bit driven by an inverter (``net2272``) already exists. The RTL
       takes ``tracker_live[4]`` in place of ``all_live``, so that STATUS[3]
       is 1 exactly when OCCUPANCY[7:0] equals PARAMETERS[7:0] in that
       cycle, as STATUS[2] is with its field, and the interface sentence on
       15 and 16 live entries goes. The tap finder now takes each term over
       every value of the flip-flops it depends on, so a term found by
       function holds in every state.
     - equivalence in the ``tellin_cpe_metal`` sign-off run (failed at
       ``u_csr.csr_rdata[3]`` on the first form, passes on the present one),
       ``test=status_bits`` case: STATUS read at every count of live entries
       from 0 to 16, also on the metal netlist
   * - 42
     - The tracker-full path misses setup by 256 ps at the slow corner, from
       ``u_tracker.state[11][2]`` to ``csr_rdata[3]``. The tap comes 862 ps
       after the launching edge, then runs about 250 um from the adder at
       (134, 181) um to ``spare_INVx2_7`` at (234, 28) um and 125 um back to
       the flip-flop. The interface rule needs the single ``clk`` period. The
       new load also cut the slack of the ``live_count`` paths from 175 ps
       to 40 ps.
     - serious
     - The register source of row 41 starts the path at a flip-flop, which
       leaves about 0.9 ns for the wire and two gates. The specification
       gives the new paths with their slack in the final layout instead of
       "as the OCCUPANCY fields already do".
     - setup of the ``tellin_cpe_metal`` sign-off run at the slow corner
   * - 43
     - Sixteen pins exceed the 320 ps slew limit at the slow corner and one
       at the fast corner. The taps drive 100 to 250 um of unbuffered M2 to
       M4 from flip-flop outputs and single-drive gates to spares as far
       south as y 18.6 um in the eco region. The worst are
       ``spare_INVx2_7/A`` (637 ps), the three old loads of ``_046405_``
       (513 ps) and the spare inputs on the ``read_index`` taps (339 to 386
       ps). Two scan inputs on those nets (``u_csr.ar_held`` and
       ``u_csr.read_index[5]``) reach 335 and 322 ps.
     - serious
     - Every gate comes from the rows at the north end of the region
       (NAND3, AOI22 and AO22 at y 76 to 104 um, with inputs doubled for NOR
       and inverter use), and the AND with the tracker count takes the NAND3
       nearest the count's buffer. The existing decode ``_045227_`` was not
       taken, because its M6 wire would change that mask when the net is
       routed again. A partial sign-off run of the stage passed the slew
       check in both modes before the whole run.
     - slew check of the ``tellin_cpe_metal`` sign-off run in both modes
   * - 44
     - Nets outside the list routed again were rewired. Nine other nets near
       (220, 180) um, beside ``csr_rdata[2]`` and ``[3]``, changed their
       wiring. ``net446`` lost its vias to M6 and M7, ``_012219_`` its M6
       wire, and new VIA45 cuts appear, so masks V4 to M7 change against the
       specification's "every other net keeps its wiring".
     - serious
     - Every net outside the changed list is held by ``dont_touch`` during
       the route and given its setting back after it, and the count script
       lists any net whose wiring changed with the same pins (none). The
       specification lists the masks that change: M1 to M5 and V1 to V4,
       M5 and V4 only where the live count net's two M5 segments go.
     - frozen layers of the ``tellin_cpe_metal`` sign-off run
   * - 45
     - The reset sentence misses two cases. Both bits can still read 1 in
       the 3 cycles after ``rst_n`` falls, before the synchronized reset
       acts. A register reset alone is not mentioned, although a read in the
       first cycle after it returns the core's state, which can be 1.
     - minor
     - The interface says the bits read 0 from 3 cycles after ``rst_n``
       falls until the buffer or the tracker fills again, and that
       ``csr_rst_n`` alone does not change them.
     - ``test=status_bits`` (read during and after the core reset),
       ``test=reset_reg`` case: STATUS read in the first cycle after the
       release with the tracker held full
   * - 46
     - Software can misread PARAMETERS. A driver that compares the whole
       word with 0x00404010, or takes the write-back entries as the word
       shifted right by 16, reads 0x140 entries on release 1.1. Revision
       0x00 also names both ``tellin_cpe`` and ``tellin_cpe_eco``, which
       answer a miss against a held write-back differently.
     - minor
     - The interface defines the field as the release (0x00 for release 1.0,
       which is ``tellin_cpe_eco``, and 0x01 for 1.1), and the integration
       notes say that software masks each field of PARAMETERS and OCCUPANCY.
     - ``test=csr`` (whole PARAMETERS word on each level)
   * - 47
     - Each doubled input leaves stuck-at faults that no test can detect
       (stuck-at 1 on either input of the five doubled pairs in the three
       AO22 gates and ``spare_NAND3x1_8``, ten faults). Every new gate is
       otherwise set from scan flip-flops and seen at ``csr_rdata`` in
       capture.
     - note
     - No change. The faults are redundant and are left out of the test
       coverage. The stage now doubles inputs in the three AO22 gates, two
       AOI22 gates used as NORs and four NAND3 gates, so there are more of
       them than the ten counted here.
     - scan shift simulation of the metal netlist (chains unchanged)

Speed grade
-----------

The plan of the speed grade and its locked limits were reviewed by reading,
against the requirements and the records of the released levels, with the
budgets recomputed at 1.000 ns. No requirement was eased. The clocks and
their modes, the uncertainty, the port budgets and their arithmetic, the
scaled macro power (IR drop near 1.0% of 3%), the throughput goals (the
testbench computes 500.00 M/s at 1.000 ns, and the goal's minimum is
inclusive), the resets counted in cycles, the port register skew limit (50
ps at 1.000 ns against 27.6 ps measured), hold at the fast corner and scan
shift were found sound.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Finding and failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 48
     - The drop-in outline was not locked. A die of 300.00 x 189.60 um
       (56,880 um2) passes the area goal but does not fit the slot of
       291.32 x 195.32 um on the chip. The pins, their order and the layers
       rested on a frozen check that the grade's configuration could leave
       out.
     - serious
     - Goals on ``die_width_um`` (291.31 to 291.33) and ``die_height_um``
       (195.31 to 195.33) join the area goal in the grade's locked limits. A
       frozen check keeps pins, pin order and outline against the final
       layout of release 1.1.
     - The goals ``die_width_um`` and ``die_height_um`` and the frozen
       check of ``tellin_cpe_1ghz`` in runs 26 and 27.
   * - 49
     - The budget table rested on release 1.0. The grade builds release 1.1,
       whose worst path, ``dma_rvalid`` to the read data clock gate, has
       +69.4 ps (run 19) and is about 42 ps short at 1.000 ns, with about
       156 ps to the gate's enable against a data path of 197.5 ps. The late
       change's youngest-entry finder, 78 ps inside the estimate of synthesis
       at 1.111 ns, is about 33 ps short. A flip-flop on ``dma_rvalid`` would
       answer every fetch in 28 + L cycles, which the testbench of release
       1.1 fails.
     - serious
     - The table is taken from release 1.1's paths, the finder included
       (Tellin-CPE specification, Speed grade). RTL changes are limited to
       forms that keep every capture edge, and the trial at 1.000 ns reads
       every endpoint that release 1.1 leaves within 111 ps of failing (222
       ps on ``clk_reg``).
     - The trial placement and routed trial at 1.000 ns (run 21,
       ``runs/grade_trial.rst``), and the testbench of release 1.1 on the
       grade's RTL in runs 26 and 27.
   * - 50
     - The fetch rate is measured at a shorter round trip. The testbench's
       host read latency of 900 cycles is 0.9 us at 1.000 ns, so its figure
       is not the requirement's figure at 1 us.
     - minor
     - The grade's documents give the figure at a 0.9 us round trip.
     - ``bench_fetches_per_us`` of ``tellin_cpe_1ghz``, 17.07 per us over
       whole rounds of the tracker, recorded by run 105.

The grade's own plan was then reviewed by reading, in the same way: the
Speed grade sections of the specification and the interface, the grade's
settings, functional constraints, repair script, design description and RTL
patch, its sign-off configuration with the locked and shared settings, the
released flow settings with the clock tree, tree repair and pin scripts, and
the records of runs 21 and 22. The patch was applied to a copy of release
1.1's RTL and read against it. The budgets were recomputed at both corners
and compared with the logs of the grade's layout of commit 14a28ba and the
timing reports and frozen-check listings of its first whole sign-off run.
No requirement was eased.

Found sound were the three RTL changes, which keep every port cycle (the
one-hot grant takes the entry that the binary pointer took, wrap and reset
included, the free search takes the lowest free slot, ``head_now`` equals the
released head in every cycle, the link written behind a freed tail is never
read, ``write_window`` equals ``window_open`` from reset on, and
``choice_select`` loads with ``choice_entry`` in every cycle with the window
closed), the port budgets of 522, 412 and 967 ps and their reference to the
mean register arrival, the register bus and its crossings into ``clk`` (+62.8
ps at the slow corner, the worst setup path), hold at the fast corner on that
layout (+7.7 ps, and +15.3 ps on inputs), the electrical limits (254.9 ps of
slew against 320 ps), the port register skew limit of 50 ps, the routing (only
the 107 minimum-step markers on the M9 ground straps) and the pins, whose
1,528 signal pin shapes, layers and edge order equal release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Finding and failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 51
     - The release run does not carry the grade. ``make signoff`` builds and
       signs off ``tellin_cpe``, ``tellin_cpe_eco`` and ``tellin_cpe_metal``
       only. Nothing runs ``signoff/tellin_cpe_1ghz.toml`` to a required
       PASS, and none of the project's own checks runs on the grade's final
       layout and netlist: the scan shift simulation through every chain,
       the four-state reset simulation, the SLVT share, the clock report,
       the floorplan targets with ``m7_reserved`` and ``m7_power_vias``, and
       the abstract, Liberty and hand-off SDC checks. CI checks the M7
       reservation and the SLVT share on the placed layout alone, before the
       tree, repair and routing, and the grade's configuration lists no
       committed views under ``[[rebuilt]]``. A grade whose grid or repair
       put metal on a reserved M7 track after placement, or whose abstract
       blocked M7, is seen by no check of the release run.
     - serious
     - A grade stage in ``make signoff`` after the metal stage, whose final
       layout is the frozen start: ``grade-final``, ``handoff-grade``, the
       grade's sign-off command with PASS required, and ``check-scan``,
       ``check-xreset``, ``check-vt``, ``clock-report``, ``check-floorplan``,
       ``check-lef``, ``check-lef-negative``, ``check-liberty`` and
       ``check-handoff-sdc`` on the grade's results, chains and hand-off
       folder. The grade's views are committed and listed under
       ``[[rebuilt]]``.
     - The grade's stage of ``make signoff``, with these checks, the hold
       buffers and the model check at 5 ps, and ``[[rebuilt]]`` on
       ``views/1ghz/``; run 26 passed each, and run 27 is the release run.
   * - 52
     - The frozen check compares signal pins only. Its ``pins``,
       ``pin_order`` and ``outline`` cover the shapes of every signal pin on
       their layers, the order on each edge and the die and core, and leave
       out the supply ports. The M9 pins of ``VDD`` and ``VSS``, where the
       chip's grid lands, the M8 and M9 straps and the M7 blockages are not
       compared with release 1.1. In the present layout they are equal (the
       DEF pin entries of both supplies match line for line, and both
       layouts hold 1,517 M7 routing blockages), but a change of the grid
       settings for the grade would pass.
     - minor
     - ``layers = ["M8", "V8", "M9", "V9"]`` in the grade's ``[frozen]``,
       where only the grid runs, so that the supply pins and straps stay
       those of release 1.1. The M7 reservation is held by the floorplan
       and abstract checks of row 51.
     - The frozen check of ``tellin_cpe_1ghz`` with these layers, 7 of 7
       items in run 26.
   * - 53
     - The grade's floorplan check reads the released settings.
       ``FLOORPLAN_CHECK`` names ``flow/config.mk`` itself, so ``make
       grade-floorplan`` holds the grade's placed layout to the released
       file and never reads ``grade/config.mk``. A grade setting of
       ``MAX_ROUTING_LAYER`` (M8, say) would pass the check of settings in
       CI. The script parses one file and does not follow ``include``, so
       handing it ``grade/config.mk`` alone would lose every released
       setting.
     - minor
     - ``FLOORPLAN_CHECK`` hands the script ``flow/config.mk`` and then
       ``$(FLOW_CONFIG)``, each parsed on its own, so that a later setting
       wins as in make. The script does not follow ``include``.
     - ``FLOORPLAN_CHECK`` reads ``flow/config.mk`` and then the level's
       own file, a later setting winning, and ``make grade-floorplan``
       passes on run 26. ``make check-floorplan-settings-negative`` reads a
       settings file with ``MAX_ROUTING_LAYER = M8`` after the level's own
       and must fail ``max_signal_layer``. CI runs it on the compact
       derivative's placed layout.
   * - 54
     - Hold is not repaired once. The plan repairs it on global-route
       parasitics alone, with the delay cells, but the tree stage's setup
       repair ran a hold pass of its own on placement estimates. In the
       layout of 14a28ba it found 97 endpoints at -59.4 ps and added 261
       hold buffers from the cells open at that stage, without delay cells,
       and the setup repair after global routing added 8 more once the
       delay cells were barred again. These are the coarse steps on early
       estimates that run 22 set out to remove, and the settings and the
       record say otherwise.
     - minor
     - The help of the layout tool's repair names no switch that keeps hold
       out of setup repair, so the settings' comment and the record say
       that the tree's setup repair pads hold misses on placement
       estimates, and the grade's record gives the hold buffers of each
       stage.
     - The settings' comment and ``runs/grade_hold.rst`` say so, with the
       tree stage's buffers of run 24.
   * - 55
     - Hold has no check between the last repair and sign-off. The repair
       on global-route parasitics keeps 10 ps on register paths and 30 ps
       on inputs, against about 10 ps and 25 ps that run 22 measured between
       that estimate and extraction, and detailed routing follows with no
       timing step. The layout of 14a28ba meets at the fast corner with +7.7
       ps (``u_pipe.stage2_tag[18]`` into the descriptor macro) and +7.8 ps on
       scan inputs, but run 21 missed by 0.4 ps and run 22's last variant by
       15.8 ps, each seen only in a whole sign-off run. A drift 8 ps larger
       on one class fails the release run.
     - minor
     - After detailed routing the flow times the extracted layout at the
       fast corner alone (``read_spef -corner``) and logs the worst hold of
       each class, and the layout goes through ``signoff run --only
       slack,electrical`` before the release run. Ends under 0 are mended by
       ``insert_buffer -load_pins`` with a delay cell and an incremental
       route.
     - Run 25 missed at eight inputs by up to 8.4 ps, seen by ``--only
       slack,electrical``; the input padding moved after setup repair and
       ``repair_design``, and run 26 passed that run before the recorded
       whole run (FF hold +2.8 ps). No timing step after detailed routing
       was added.
   * - 56
     - Two budget figures are off at 1.000 ns. The specification takes 256
       ps for a clock gate's early clock and setup, so 156 ps from a DMA
       input. In the layout of 14a28ba the store gate behind
       ``tcp_rsp_ready`` is clocked 190.2 ps ahead of the reference register
       and takes 86.6 ps of setup, 276.8 ps in all, which leaves a DMA input
       about 135 ps and a TCP input about 245 ps. The TCP row reads "not
       read", although that path is the second worst of the layout at +63.8
       ps. ``grade/func.sdc`` also says that the chip's clock controller
       gives ``clk_reg_en`` half the cycle, while its 555 ps are 55% of 1.000
       ns (that path reads +91.3 ps).
     - minor
     - The table gives 277 ps for a gate's early clock and setup, a TCP row
       with the store gates, and the three worst endpoints of the routed
       layout. The constraint's comment says that the 555 ps are kept in
       picoseconds, as for the DMA ports.
     - The specification's table (Speed grade, Budgets at 1.000 ns) and
       the constraint's comment.

Compact derivative
------------------

The plan of the compact derivative and its locked limits were reviewed by
reading, against the requirements and the records of the released levels,
with the budgets and limits recomputed for the smaller outline. No
requirement was eased. Found sound were the die and core in sites (4,580
and 4,500 sites wide, the core 40 sites inside the die), the two macro rows
within the 191 um core, the west and east pin pitches at release 1.1's
heights (0.59 and 0.52 um on each layer), the order of the north pins, the
reserved M7 tracks on the track grid (1,288 of 3,864), the IR drop (near
1.1% of 3%), the record buses against the free tracks across the columns
and in the channels, and the clocks, budgets, macro power, layers and
testbench goals.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Finding and failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 57
     - The outline departs from requirement 7. The 243 x 191 um core is
       1.27 to 1 at about 59% starting utilization, against about 1.5 to 1
       at 50%. No core 15% smaller can keep 50%, and at 1.5 to 1 the core
       would be 175.9 um tall, under the 176.9 um that the two macro rows
       and their channels need.
     - serious
     - Requirement 7 stays on the released part, whose outline is unchanged
       in every released level. The derivative is a second part whose
       outline the next chip's slot sets, and the specification states it
       as a departure from the released outline for that reason (Compact
       derivative, Outline). The slot stays as locked.
     - The goals ``die_area_um2`` (at most 48,307), ``die_width_um``
       (247.31 to 247.33) and ``die_height_um`` (195.31 to 195.33) in the
       locked limits of ``tellin_cpe_compact``, and the release record,
       which compares the released levels' final DEFs with those of run
       27. Run 59 met the three goals (a die of 247.32 x 195.32 um); the
       comparison of the final DEFs is in the release record.
   * - 58
     - The floorplan check fails on every layout of the compact. It holds
       utilization to 60%, and the compact reads about 63% after placement
       and 64.4% at the end (release 1.1's cell area on 46,386 um2 of
       rows).
     - serious
     - The compact's floorplan check takes a limit of its own, 68%,
       derived in the specification from the slot (Compact derivative,
       Outline). The released levels keep 60%.
     - ``make check-floorplan`` at 68% on the compact's placed layout in CI
       and on its final layout in ``make signoff``, and ``make
       check-floorplan-utilization-negative`` in CI, which fills the core
       two points over 68% and must fail ``utilization``. Run 59 reads
       64.1% on its final layout.
   * - 59
     - The hold plan rested on claims that the records contradict. The
       tree stage's setup repair still runs a hold pass (261 BUFx2 in run
       24), the 20 ps tree target gave 36.1 ps of register skew, and 16
       chains over about 600 leaves cross at least 600 leaf joints in any
       order, where the speed grade took 1,990 scan hold buffers.
     - minor
     - The claims are dropped. The specification takes the speed grade's
       flow as built (Compact derivative, Hold and clocks) and sets the
       hold-buffer limits by class from run 26's 4,500 before the first
       routed run: 700 into macro pins, 1,200 in scan shift, 1,500 on port
       paths, 600 register to register and 4,000 in all. The scan limit
       counts on chains that enter the leaves behind each clock gate as one
       group.
     - ``make check-hold-buffers`` with these limits on the compact's final
       layout in ``make signoff``, with ``make
       check-hold-classes-negative``. Run 59 counts 37, 569, 1,339 and
       1,008, 2,953 in all (``runs/compact_closure.rst``, beside the speed
       grade and release 1.0): the register class misses its limit and
       stands in ``signoff/pending``.

One reviewer then read the compact derivative's own plan as built, by
reading only. The reading covered the specification's Compact derivative
section (outline, channel plan, floorplan, hold and clocks), the compact's
flow settings, floorplan, route repair, port buffer and tree scripts, the
SRAM clock buffers of the released tree script, the scan order by clock
gate, the records of the trials and of the closure, the open items, the
Compact derivative sections of the interface and the integration notes, and
rows 57 to 59. Figures were recomputed from the kit's track pitches and the
macro sizes, and read from the final DEF, netlist, logs and check reports
of run 59 and the final DEF of the frozen block. No flow, sign-off or
simulation was run. Found sound were the channel arithmetic on M3, M5 and
M7 (741 and 890 tracks at 15 and 18 um) and on M6 over both rows (2,362),
the macro positions against the floorplan script (a block 163.92 um wide
and centred, halos of 1.4 and 0.54 um, mouths 4 um deep), the ECO region of
2,000 um2, the hold limits by class, set before run 57 and not moved since,
the 48 BUFx6f clock buffers kept from repair, the scan order by clock gate
(16 chains of 917 and 918 flops), and the pin rules for signal pins that
the integration notes promise.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Finding and failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 60
     - The channel plan does not count the crossing that overflows. Its
       table counts the way-pair channels where the rows meet, the block's
       east and west edges, the south channel and the bands, but not the
       row gap, the horizontal channel of 4.58 um between the rows. The gap
       has about 210 tracks of its own (M2 76, M4 71, M6 64) besides M6
       over the rows, and in run 59 one of its gcell edges, over the second
       way pair, is one track over after each of the four routes. The table
       and its paragraph also still describe the released arrangement,
       while the layout turns the north row upside down, so that a column's
       read pins lie at the block's south and north edges, and gives the
       victim pair a 22 um channel.
     - serious
     - The specification (Compact derivative, Channel plan) now says how
       the layout departs from the plan, adds the victim pair's channel
       (1,087 tracks, 49%) and says that the row gap has no count. No net
       count of the row gap was made in this review, and the floorplan is
       unchanged.
     - ``make check-overflow`` on run 59's global route log fails with 1,
       1, 1 and 3 tracks and stands in ``signoff/pending``. No check
       compares the plan's counts with a layout.
   * - 61
     - The M2 figures use the M3 pitch. The south channel's line gives M2
       90 tracks in 4.32 um from a 0.036 um pitch, and its parts (90, 67
       and 61) add to 218, not the 200 given. The kit's M2 has seven tracks
       in each 0.27 um row and one of them lies under the row's rail, so
       4.32 um has 96, and 72 after the 25% adjustment, which gives the
       200. The east edge's 450 tracks in the south channel and the row gap
       use the same pitch (about 410 with the rail) and count M2 and M4
       tracks that run into the write-back column, which blocks M1 to M4
       from y 2.16 to 120.88 um but for three gaps of 2.24 um. The north
       row was also placed at y 95.064 um, so the row gap is 4.58 um and
       not the 4.56 um stated.
     - minor
     - The specification gives M2 72 with the rule for M2, the east edge at
       about 2,770 tracks and 56%, and notes that M2 and M4 above the
       write-back column, left out of the count, more than make up for
       those that the column blocks. The row gap reads 4.58 um.
     - None. The arithmetic is text, and the overflow check reads only its
       result.
   * - 62
     - The east band is crowded at the ``dma_*`` pins. With the block
       163.92 um wide each band is 39.5 um from the core edge to the data
       macros, not the plan's 40 to 45 um. Below y 121 um the write-back
       column and its 2.8 um gap and the ECO region (16.84 x 118.8 um)
       leave 10.5 um of rows at the core edge, beside 459 of the 738
       ``dma_*`` pins. After placement the ECO region holds only the 156
       cells of the spare pool (16 um2 on 1,949 um2 of rows), so in run
       59's final layout those 10.5 um of rows carry 72.0% cell density,
       taps and fill excluded, against 46.8% over all rows of the core and
       26.8% in the same strip of the frozen block, which is 43 um wide.
       The two edges that the last route adds to the overflow lie in this
       band. Every one of the 29 trials kept the ECO region there, and none
       records the density of a band.
     - serious
     - The specification (Compact derivative, Channel plan and Floorplan)
       now gives the band widths and this strip with its density. The
       floorplan is not changed by this review, and the overflow stays
       open.
     - None measures the density of a band. The figures were read from
       the final DEFs of run 59 and of the frozen block. ``make
       check-overflow`` sees the east band's overflow, which stands in
       ``signoff/pending``.
   * - 63
     - The SRAMs are not clocked three stages ahead. With
       ``MACRO_CLOCK_ADVANCE`` at 3 the script hangs the repeater on the
       output of the fourth buffer above the nearest leaf buffer, a net
       that reaches the registers through four buffers (five where the
       balancing added one), while each SRAM clock pin has two, the
       repeater and its own BUFx6f. In run 59's netlist every one of the 24
       SRAM clock pins is fed in this way, so the SRAMs are two to three
       stages ahead, as the clock report agrees (SRAM insertion 344 to 369
       ps against 414 to 445 ps at SS). The specification and the closure
       record said three, and the trials name the setting.
     - minor
     - The specification, the closure record and the trials record now say
       two to three stages (one in trial AG), and that the repeater takes
       one of the stages that the setting names. The setting is unchanged.
     - ``make clock-report`` on run 59 (SRAMs 45 to 100 ps ahead at SS,
       every pin of the tree within 100 ps). No check counts the stages.
   * - 64
     - The specification still said that hold is repaired once, on
       global-route parasitics, a claim that row 59 had dropped. In run 59
       the setup repair after the tree inserted 96 hold buffers on
       placement estimates, ahead of the 2,718 of the repair on
       global-route parasitics and the 139 delay cells at the inputs (2,953
       in all), as the compact's settings say in their comment. The limits
       were also said to come from run 26 "at the released clock", while
       run 26 is at 1.000 ns.
     - minor
     - The specification (Compact derivative, Hold and clocks) now gives
       the three stages of hold repair with their counts in run 59 and the
       period of run 26. The limits are unchanged.
     - ``make check-hold-buffers`` counts by class and not by stage, so
       the counts by stage come only from the flow's logs of run 59.
   * - 65
     - The closure record read row 55 as saying that a layout which meets
       needs no hold step after routing. Row 55's fix describes a timing
       step after detailed routing, and its covering column records that
       none was added, so nothing times the compact's routed layout before
       sign-off. Run 59's repair stage ended at +7.3 ps of hold on its own
       estimate, and sign-off reads +3.1 ps at FF in both modes, on a scan
       input of the register block. A drift 3.2 ps larger fails the
       sign-off run, and no earlier step would show it.
     - minor
     - The closure record now says that the flow has no timing step after
       detailed routing and that the whole sign-off run is the first
       timing of the routed layout. No step was added.
     - The slack item of the compact's sign-off run (+3.1 ps at FF). No
       run on slack alone was recorded for run 59.
   * - 66
     - The integration notes said that the pin check holds the west and
       east pins to release 1.1's final layout. The check reads release
       1.1's committed LEF abstract and compares signal pins only. It holds
       each ``tcp_*`` and ``dma_*`` pin to its edge, layer, shape and
       height, and the north pins to their layer, shape and order, which
       is what the notes promise for signals. It does not hold the north
       pitch or the supply pins, which it lists as outside the check. Read
       from the committed abstracts, the M9 straps of ``VDD`` (from x 7.824
       um) and ``VSS`` (from x 4.56 um) step by 6.528 um from the same x in
       both parts (37 and 37 straps against 43 and 44), and the north pins
       are 1.680 to 1.728 um apart.
     - minor
     - The integration notes (Compact derivative) name the abstract as the
       reference and say that the supply pins are outside the check. No
       check was added.
     - ``make check-pins`` and ``make check-pins-negative`` on run 59
       (1,528 signal pins placed as in the reference). None covers the
       supply pins or the north pitch.
   * - 67
     - A figure of the speed grade rests on no run record. The closure
       record and the README give 598 scan hold buffers at global routing
       for the grade's own layout with the chains grouped by clock gate
       (from 1,990, 155 of them on the tracker's record registers). No run
       record holds that layout or figure. The compact's own trials I and
       K (about 2,400 and 671) do show the effect of the order.
     - minor
     - The closure record says that no run record of the grade holds the
       figure. The README was not changed in this review.
     - Trials I and K and run 59's scan class of 569. None for the
       grade's figure.
   * - 68
     - Two figures of the specification did not match the runs. The
       compact's global route was said to end with 1, 1, 4 and 0 tracks,
       which are trial AC's, while run 59, with the same floorplan and
       settings and the ports' buffers held, ends with 1, 1, 1 and 3. The
       68% limit was said to leave about one tenth of the cell area for
       repair, but 68% of the core's 46,386 um2, less 19,078 um2 of
       macros, allows 12,464 um2 of cells, 1,796 um2 (17%) above run 59's
       10,668 um2.
     - minor
     - The specification (Compact derivative, Outline and Floorplan) gives
       run 59's overflow beside trial AC's, and about one sixth (some 1,800
       um2).
     - ``make check-overflow`` and ``make check-floorplan`` on run 59 (1,
       1, 1 and 3 tracks, and 64.1% against 68%).

The review of release 1.3 gave six further findings on the compact
derivative and on the release run. Each was fixed in release 1.4 at its
cause, or stands open with the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Finding and failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 69
     - The compact's register class of hold buffers is over its limit. Run
       59 takes 1,008 against 600, and its SRAMs are clocked 45 to 100 ps
       ahead of the registers at SS, so the class was put down to the read
       paths. One attempt (trial AG, the SRAMs a stage later) gave 961,
       without the other classes beside it.
     - serious
     - Counted first by launch and capture, with each endpoint's slack
       before repair: no buffer of the class has an SRAM at its launch, and
       every SRAM read path held by 61.5 ps at FF before repair. The
       endpoints stood at +6.0 ps on average against the 10 ps margin, and
       at +36 to +77 ps after repair, as the repair padded ends that already
       met its margin. The repair now pads each end up to a margin of 15 ps
       and no further (trial AI, run 64; trial AH, run 63, at 10 ps, lost
       too much hold at the end). Run 69 takes 7, 786, 1,305 and 445 buffers
       by class, 2,543 in all, with +4.3 ps of hold at FF at sign-off. The
       limits are unchanged.
     - ``make register-hold-count`` on run 59 (``runs/compact_hold.rst``),
       with its failing case, and ``make check-hold-buffers`` in ``make
       signoff`` (run 69 and the release run).
   * - 70
     - The overflow lies where the plan counted nothing (rows 60 and 62): on
       a gcell edge of the row gap over the second way pair in the first
       three routes, and in the east band beside the ``dma_*`` pins after
       the last, where the ECO region kept 1,949 um2 of rows for the 156
       spare cells and left 10.5 um of rows at 72% density.
     - serious
     - The crossings of the row gap and of the strip at the pins are counted
       from the route guides (77% at the gap's worst cut, 29% across the
       strip), and the floorplan report measures the density of both bands
       and of the strip at each pin edge against 60%, the placement's
       target density. The east band was planned for its logic: the ECO
       region shared with it, the write-back column stacked without steps
       and open level with the row gap. Of the two floorplans (runs 65 and
       66) the compact takes the first. In run 69 the row gap and the east
       band no longer overflow and every band and strip is within 60%, but
       two edges of the north band above the north row stay one track over
       in the first three routes (2, 2, 2 and 0). They stand in
       ``signoff/pending`` with their nets traced.
     - ``make compact-crossings``, ``make check-floorplan`` and ``make
       check-floorplan-bands-negative``; ``make check-overflow`` reads OPEN
       (``runs/compact_floorplan.rst``, ``runs/compact_release.rst``).
   * - 71
     - Nothing times the routed layout before sign-off (rows 55 and 65). Run
       59's repair ended at +7.3 ps of FF hold on global-route parasitics,
       and sign-off read +3.1 ps.
     - minor
     - The compact's flow times the routed layout on extracted parasitics
       at SS, TT and FF in both modes, one corner a session, and a scripted
       ECO round on the routed database puts a delay cell at every endpoint
       under a 5 ps hold margin, derived in the specification from the
       stage's correlation with sign-off, routes the changed nets and times
       the result again. On run 59's layout (run 67) it found nothing, and
       the routed layout read better than the global-route estimate at
       every corner. In run 69 it added 13 delay cells, one at a register
       at -3.0 ps and twelve in front of output ports.
     - The stage's reports in every ``make compact-final``
       (``runs/compact_postroute.rst``), and the sign-off hold of run 69
       (+4.3 ps at FF against the stage's +5.1 ps).
   * - 72
     - ``MACRO_CLOCK_ADVANCE = 3`` gives two to three stages (row 63).
     - minor
     - The setting now counts the stages by which the SRAM clock pins lead
       the registers that share their feed, the repeater included, and the
       tree stage reports the count. The compact sets 2, which gives run
       59's tree exactly, and the released block's tree is unchanged. The
       clock report gives each macro clock pin's arrival against the
       registers' mean at every corner.
     - ``make clock-report`` (``macro_clock`` lines) and ``make
       clock-report-negative``, which unhooks an SRAM clock pin and must
       fail.
   * - 73
     - The integration notes promise the chip release 1.1's pin edges, but
       the pin check holds neither the supply straps nor the north pitch
       (row 66).
     - minor
     - The pin check holds every M9 strap of release 1.1's abstract that
       fits in the compact's die to its x from the west edge, net, width and
       length, and the north pins to an even spread. The north pitch itself
       differs (1.680 to 1.728 um against 1.968 to 2.016 um), because at
       release 1.1's pitch the row would be wider than the die, and the
       integration notes say so, with the straps' different distances from
       the east edge.
     - ``make check-pins`` and ``make check-pins-negative`` (the ``VSS``
       grid moved one track and one north pin moved ten).
   * - 74
     - The release run did not pass whole. Run 61's grade ran its frozen
       check before the other lane had built release 1.1's final DEF, and
       the lane order that mends it had not been run.
     - serious
     - The lanes were ordered again, to keep the run near two hours: the
       three released levels in one lane, the compact and then the grade in
       the other, the grade's checks waiting only for the metal revision's
       layout. The run now also fails when either lane stops early.
     - Run 70, a whole release run from a clean checkout
       (``runs/release.rst``).
   * - 75
     - The wide-memory derivative's power goal rests on placeholder views.
       The kit's 256x256 and 256x128 views draw the same 1.345 pJ on each
       clock edge and 0.13 mW of leakage, so six macros fewer save about
       15 mW by the views alone.
     - serious
     - The documents give the part's gains as fewer macros, macro edges,
       halos and clock pins, and its power as the views' estimate with its
       breakdown, and say that a real 256x256 would save less. The goal of
       105 mW stands, judged on the only views the kit has.
     - The sign-off command's power goal on ``tellin_cpe_wide`` and ``make
       wide-power`` beside the compact's run 69 (``runs/wide_closure.rst``).
   * - 76
     - The channel plan did not count the column beside a 256x256's pin
       edge, which carries twice a 256x128's pin density (267 write and
       control nets and 256 read nets on 84 um).
     - serious
     - The plan counts each pin edge's column first, then each channel, the
       row gap and the bands, against the free tracks by layer. The strip
       beside each pin edge is kept free of cells, 6.5 um wide for 322
       tracks.
     - ``make wide-channel-plan`` with its failing case, the overflow of
       every route of trials A to AB (``runs/wide_floorplan.rst``) and the
       floorplan report's band and strip densities.
   * - 77
     - A spare pool with a group of its own left the compact's east strip
       at 63.8% (run 59), and the metal revision's stage had not been run on
       a pool without a group.
     - serious
     - The wide's pool stands in an ECO region shared with the east band's
       logic, which the band's width budgets. The stage finds the spares by
       name and region, shown by a dry run that changes nothing.
     - ``make wide-spares-dry-run`` and ``make compact-spares-dry-run``,
       each with its failing case, in the release run.
   * - 78
     - The compact's slow model reads ``tcp_lkp_valid`` 6.0 ps better than
       its layout, and the model check's failing case moves that arc by
       6 ps, which the model's own error cancels.
     - serious
     - The failing case moves an arc that the model gets right, the way its
       error leans, and the view script carries the layout's loss on an arc
       between two outputs of a cell into the port's model arc. Every port
       is searched at three corners, setup and hold, and the part's model
       errors stand in its integration notes.
     - ``make check-liberty-negative`` and ``make liberty-arc-search`` on
       the compact, the grade and the wide in the release run
       (``runs/liberty_model.rst``).
   * - 79
     - The wide departs from requirement 3's memory list without saying so,
       and read literally that requirement gives a 256x256 1 mW.
     - minor
     - The specification states the departure and its reason, as the
       compact states its outline's, and the part takes 6 mW per 256x256,
       the requirements' 3 mW per 256x128 by bits.
     - Specification, section Wide-memory derivative, and the README's
       table of levels.
   * - 80
     - The wide's hand-off list had LEF, Liberty and SDC only, where the
       requirements ask for netlist, SPEF and GDS as well.
     - minor
     - The hand-off copies the routed netlist, the SPEF of each corner and
       the GDS. They are not committed, so sign-off holds each copy to the
       final layout that it judges.
     - The sign-off command's ``rebuilt`` check on ``tellin_cpe_wide``.
   * - 81
     - Five straps of a net cross a 256x256, and the compact's one stack in
       four would feed most pin strips from about 27 um away.
     - minor
     - The grid was derived again: one stack in two left the last overflow
       on M6 over the macros, each stack taking a track there, so the part
       keeps one in four and reports the drop at each macro.
     - The sign-off command's IR check and ``make wide-ir-macros``
       (``runs/wide_closure.rst``).
   * - 82
     - The model check's failing case could not fail on the compact (review
       of release 1.4, finding 1).
     - serious
     - As row 78, on every level that runs the case.
     - ``make check-liberty-negative`` on the compact and the grade in the
       release run.
   * - 83
     - The model's missing arc was searched at SS setup only (review of
       release 1.4, finding 2).
     - serious
     - Every port of the compact, the grade, the released levels and the
       wide at SS, TT and FF, setup and hold. One worst path on any level
       takes such an arc, the compact's ``tcp_lkp_valid`` setup. The view
       script now carries the layout's loss there into the model (6.00,
       3.13 and 1.35 ps), and the compact's models then read no port more
       than 0.02 ps better than the layout.
     - ``make liberty-arc-search-levels`` (``runs/liberty_model.rst``) and
       the compact's check at 5 ps in the release run.
   * - 84
     - The compact's north-band overflow came from the response and update
       register bits between the west ports and the north row (review of
       release 1.4, finding 3).
     - serious
     - The compact was laid out once with the wide's placement of these
       registers (trial AM). Its global route overflowed by 22, 22, 27 and
       18 tracks against run 69's 2, 2, 2 and 0, on M6 over its first
       column's macros, because the write records then start at the west
       edge and cross them. Run 69 stays, listed.
     - Trial AM (``runs/wide_floorplan.rst``) and the compact's pending row.
   * - 85
     - The post-route ECO had not met a real miss (review of release 1.4,
       finding 4).
     - serious
     - Run on a copy of run 69's routed database at a 1,011 ps clock and a
       200 ps slew limit, one round left 8 setup endpoints and 24 slew
       misses. The stage now runs further rounds while misses remain, up to
       three, and closed the case in two. The wide's first layout (run 100)
       took two rounds.
     - ``make route-eco-miss`` with its failing case
       (``runs/compact_eco_checks.rst``).
   * - 86
     - The compact's spare pool has no group, and the metal revision's
       stage had not been tried on it (review of release 1.4, finding 5).
     - minor
     - A dry run of the stage's spare finder on the compact's final
       database finds all 144 spares, twelve of each kind, and leaves the
       database unchanged.
     - ``make compact-spares-dry-run`` with its failing case
       (``runs/compact_eco_checks.rst``).
   * - 87
     - The wide's layout of run 101 held 1,774 port-class and 520
       macro-class hold buffers against limits of 1,500 and 480, after one
       attempt (trial AC) on the port class and none on the macro class.
     - serious
     - The cause was read on the placed tree: the update buffer's
       registers were clocked 24.6 ps after the mean arrival that the
       input budgets count from, and the write-back register files after
       the registers that write them. The update buffer's two clock gates
       now hang one tree stage higher, and the SRAM clock buffers are fed
       one stage higher than the compact's (trials AE to AG). The limits
       were not moved.
     - ``make check-hold-buffers`` on run 103 (54, 782, 1,391 and 341
       buffers by class) and the sign-off command's clock checks
       (``runs/wide_closure.rst``).
   * - 88
     - A lookup of a new handle can wait without bound while later misses
       keep arriving, in release 1.1 and every level built from its RTL
       (testing at the ports after release 1.5).
     - serious
     - Allocation windows and new misses both took the lowest entry. A
       window now takes the waiting entry whose miss was accepted first (row
       92), a new miss the first free entry after the last one taken, and
       the read issue the first entry in fetch after the last one issued,
       which a slow read channel showed to starve as well. Fills and
       invalidations keep lowest first. Release 1.0 keeps the fault.
     - The metal bench's miss streams (``test=full``, longest waits 331
       and 130 cycles), ``make metal-sim-throttled`` (572 cycles) and
       ``make metal-sim-eco`` on release 1.0 (``runs/miss_order.rst``).
   * - 89
     - STATUS[3] never reads 1 at a tracker size that is not a power of
       two.
     - minor
     - The live count is compared with the entry count, the same function
       at 16 entries.
     - ``make metal-sim-entries`` at 24 entries (``runs/miss_order.rst``).
   * - 90
     - The hand-off abstracts leave each reserved M7 track free by one wire
       width only, so a bus wire on it shorts or violates spacing against
       the block.
     - serious
     - Each M7 strip stops one spacing short of the track's wire and
       carries the minimum width as its design rule width, at every level.
     - ``make check-lef`` with its spacing rule from the technology LEF
       and its negative case (``runs/miss_order.rst``).
   * - 91
     - The interface left fifteen behaviours at the ports open or gave them
       wrong, among them the counters' timing, the register interface's
       reset and the fetch rate, taken over part of a round of bunched
       reads.
     - minor
     - Each stated in the interface or the specification, where a reader
       looks for it. The testbench takes the fetch rate over twelve whole
       rounds of the tracker.
     - The documents, and ``bench_fetches_per_us`` of every level in run
       105.
   * - 92
     - With every miss in one set, a lookup can wait past the interface's
       2,000-cycle bound, as later misses of the set take each way that
       frees (release 1.6 and every level built from its RTL).
     - serious
     - The allocation pointer moved past each entry whose set was found
       pinned. An allocation window now takes, of the waiting entries not
       skipped since the last unpin, the one whose miss was accepted first,
       by one flip-flop for each pair of entries.
     - ``make metal-sim-one-set`` at 16 and 24 entries
       (``runs/one_set.rst``).
   * - 93
     - The final GDS of every level of release 1.7 breaks the kit's minimum M9 feature length
       (M9.L.1, 40 nm) over the register files on the core's south edge,
       where the lowest row of V8 cuts that joins the M8 strap over a pin
       strip to an M9 strap leaves its M9 pads 29 nm past the strap's lower
       end. The sign-off command's sampled windows do not include
       them.
     - serious
     - A row of V8 cuts is placed only where its M9 pads lie within the M9
       strap; each M8 strap keeps its other rows.
     - ``make check-short-edges`` on every level's final GDS over the whole
       die, and its negative case, and the sign-off command's DRC on the
       windows that include the first places (``runs/release.rst``, section
       Release 1.8, run 108).
