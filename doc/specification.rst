Tellin-CPE specification
========================

Tellin-CPE is the connection-state paging engine of a 100 Gb/s TCP offload
NIC. The chip has one instance per port. Each instance keeps 256-bit
connection records, keyed by a 20-bit handle, in two on-chip tiers and pages
the rest to and from a table in host memory. It is one level, ``tellin_cpe``,
with 19 SRAM macros and about 50,000 standard cells placed flat, in ASAP7 at
900 MHz. The late change is a second level, ``tellin_cpe_eco``, made on the
frozen database (see Late change), and the metal revision a third,
``tellin_cpe_metal``, made on the released database of the second (see Metal
revision). The speed grade, ``tellin_cpe_1ghz``, lays out the metal revision
afresh from its RTL for a 1 GHz core clock (see Speed grade). The ports and
registers are specified in Tellin-CPE interface.
This document describes the structure behind them, the floorplan and the
clocking.

Records and tiers
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Handle
     - 20 bits. Set index is handle[7:0], tag is handle[19:8].
   * - Record
     - 256 bits, kept as a low half [127:0] and a high half [255:128], one
       256x128 macro each.
   * - Hot tier
     - 1,024 records, 256 sets x 4 ways (8 macros).
   * - Victim tier
     - 512 records, 256 sets x 2 ways (4 macros).
   * - Tag entry
     - 16 bits per way: [11:0] tag, [12] valid, [15:13] zero. The hot tag word
       holds ways 0 to 3 in 64 bits, way 0 in [15:0]. The victim tag word holds
       ways 0 and 1 in 32 bits.
   * - Flags (flip-flops)
     - Reference bit per hot record (1,024), dirty bit per hot and victim
       record (1,536), 2-bit clock hand per set (512), victim pointer per set
       (256).
   * - Host address
     - Table base + handle x 32, one AXI beat per record.

A handle is valid in at most one way of the two tiers. A record is held in
one place at a time (a hot slot, a victim slot, a tracker record buffer, the
migration buffers during a window, the write-back buffer or host memory), and
only the newest copy is returned. In ``tellin_cpe_eco`` a record forwarded
from the write-back buffer is also held there, unchanged, until its write
response.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Request pipeline
     - ``cpe_req_pipe``
     - Port input buffers, issue order and admission, tracker match stage,
       both tag SRAMs and the 6-way compare, data access stage, update
       register, response buffer.
   * - Data banks
     - ``cpe_data_banks``
     - The 12 data macros, the record read bus (gather into the response
       path and into the migration buffers) and the record write bus.
   * - Line flags
     - ``cpe_line_flags``
     - Reference, dirty, clock hand and victim pointer flip-flops. One write
       port for the pipeline, one read-modify-write port for the migration
       controller, and a clear port for aging.
   * - Migration controller
     - ``cpe_migrate``
     - Window sequencer for allocation with the clock sweep, demotion,
       eviction to the write-back buffer, victim-hit swap, fill and
       invalidation. Fetch issue and reference aging.
   * - Tracker
     - ``cpe_tracker``
     - ``TRACKER_ENTRIES`` entries (default 16, 8 to 32), each with handle,
       kind, hot way, state, error flag and a 256-bit record buffer. The
       one-cycle handle match.
   * - Parked queue
     - ``cpe_park_queue``
     - 64 descriptors in the 64x64 register file macro, linked in one list
       per tracker entry, replayed in arrival order.
   * - Write-back buffer
     - ``cpe_wb_buffer``
     - 64 dirty records in four 64x64 register file macros (64 bits of the
       record each), their handles in flip-flops with a 64-entry handle match,
       freed in order at the write response.
   * - DMA master
     - ``cpe_dma``
     - AXI4 master, one-beat 32-byte reads (fetch) and writes (write-back),
       ARID = tracker entry, AWID = 0. Channel bookkeeping that survives the
       core reset.
   * - Registers
     - ``cpe_csr``
     - AXI4-Lite slave on ``clk_reg`` with the configuration and status
       registers. The event counters run on ``clk``.
   * - Clocks and resets
     - ``cpe_clock_divider``, ``cpe_clock_gate``, ``cpe_reset_sync``
     - Register clock gate, the kit's integrated clock gate with a test
       enable, two-stage reset synchronizers with a test bypass.
   * - SRAM wrappers
     - ``cpe_sram_256x128``, ``cpe_sram_256x64``, ``cpe_sram_256x32``,
       ``cpe_rf_64x64``
     - One per macro type, each with the project's simulation model of the
       macro.

Instance names at the top are ``u_pipe``, ``u_banks``, ``u_flags``,
``u_migrate``, ``u_tracker``, ``u_park``, ``u_wb``, ``u_dma``, ``u_csr``,
``u_clock_divider``, ``u_core_reset`` and ``u_reg_reset``. The macros are
``u_banks.u_hot_w{0..3}_{lo,hi}``, ``u_banks.u_vic_w{0,1}_{lo,hi}``,
``u_pipe.u_hot_tag``, ``u_pipe.u_vic_tag``, ``u_park.u_desc`` and
``u_wb.u_data{0..3}``, each wrapper holding the macro as ``u_ram``.

Request pipeline
----------------

Lookups, updates, replays and migration windows share one pipeline that
issues at most one request a cycle. A request reads both tag SRAMs in its
issue cycle and makes its data access exactly two cycles later. Two accesses
therefore cannot meet on a single-port macro.

.. list-table:: Lookup hit, by clock edge
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - Request handshake. The request is in the port's input buffer.
   * - 0 to 1
     - Issue: order and admission, tracker match, tag SRAM address.
   * - 1
     - Stage 1 register: request and match result. Tag SRAMs take the set.
   * - 2
     - Stage 2 register: 6-way compare result (tier, way, hit). Reference bit
       set.
   * - 3
     - Data macros of the hit way take the address (a read, or the write of
       an update).
   * - 4
     - Gathered record in the response buffer. ``tcp_rsp_valid`` high.
   * - 5
     - Response handshake at the earliest.

Hit latency is therefore 5 cycles against a bound of 8. Up to three register
stages can be added for timing closure. The likely places are the data
address at the edge of the macro block and the gathered record at the west
edge of the block.

Input buffers and issue order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port has a two-entry input buffer with a registered ready, which is high
while the buffer has a free entry. An order queue records acceptance order
across the two ports, and a lookup and an update accepted in the same cycle
are recorded lookup first. Issue takes the older of the two heads, so the
requests of both ports issue in acceptance order. Replays have priority over
both ports.

Admission
~~~~~~~~~

A request past issue does not wait for a resource that only the pipeline
frees. A port request issues only while all of these conditions hold:

- No migration window is draining or open, and none has waited
  ``STEAL_THRESHOLD`` cycles.
- Free tracker entries exceed the port requests in stages 1 and 2.
- Free parked descriptors exceed the port requests in stages 1 and 2.
- For a lookup, free response buffer entries exceed the lookups in stages 1
  to 3.
- For an update, the update register is free and stage 1 holds no port
  update. A stage 1 update may still need the register through the
  same-handle bit (see Tracker match).
- The tags are initialized, and the DMA master has no transfer left over
  from before the core reset.
- The request's handle does not match an entry whose fetch failed and whose
  record is not valid. Such a request waits at issue until the entry has
  answered its parked lookups and retired, or until a parked update has made
  its record valid. Without this rule a handle looked up in every cycle would
  keep its failed entry alive indefinitely, and all its lookups would get the
  error.

The free-entry count used here is one cycle old, so admission also holds
back the entry taken at the last edge.

The reserve covers only the requests actually in flight, which lets all
tracker entries carry fetches in steady state. A replay issues while no window
is draining or open and, for a lookup, while the response buffer has room as
above.

Under the sustained hit workload the lookup stream does not wait, because a
lookup accepted together with an update is ordered first and the two streams
share one issue slot a cycle.

Tracker match
~~~~~~~~~~~~~

In the issue cycle the request's handle is compared with every live tracker
entry and with the stage 2 request, if that one takes a tracker entry at the
coming edge (a double miss). The result is registered at edge 1, together
with a same-handle bit that is set when the stage 1 request, whose outcome is
not yet known, has the same handle. The bit is resolved in stage 1. If the
request ahead, now in stage 2, is a double miss, the request parks on the
entry that the miss takes, whatever its tag compare says. Consecutive
requests of one handle can therefore issue back to back, and a handle does not
take a second entry. A replay is not matched, because it belongs to the
entry that it replays.

.. list-table:: Outcome at stage 2
   :header-rows: 1

   * - Request
     - Outcome
     - Action
   * - Lookup
     - matched entry E
     - Parks on E at edge 3.
   * - Lookup
     - hot hit
     - Reads the hot way, responds (source 0). Reference bit set.
   * - Lookup
     - victim hit
     - Reads the victim way, responds (source 1). Queues a swap if the
       two-entry swap queue has room.
   * - Lookup
     - double miss
     - Takes a free entry (kind fetch, state allocate) at edge 3 and parks
       on it.
   * - Update
     - matched entry E
     - Took the update register at edge 1, or at edge 2 when the same-handle
       bit resolved it onto the entry of the double miss ahead. A marker parks
       on E at edge 3.
   * - Update
     - hot hit
     - Writes the hot way, sets its dirty and reference bits.
   * - Update
     - victim hit
     - Writes the victim way, sets its dirty bit.
   * - Update
     - double miss
     - Takes a free entry (kind update, state allocate) at edge 3, with the
       record in the entry's buffer. No fetch.
   * - Replay lookup
     - always a hot hit
     - Responds (source 2) from the pinned slot, or with the error bit and a
       zero record while the entry's record is not valid.
   * - Replay marker
     - always a hot hit
     - Issues the held update, writes the pinned slot, sets dirty, frees the
       update register, marks the entry's record valid.

Reference and dirty bits are written at edge 3 from the registered stage 2
result, one edge after the compare, for timing. Nothing visible changes.

Parks are written at one point, edge 3, so at most one descriptor enters the
parked queue a cycle and descriptors keep arrival order.

Migration windows
-----------------

All moves of records between tiers, and all tag writes, take place inside
migration windows. When the migration controller asks for a window, issue
stops and the three stages drain. Issue stops at once in a cycle in which no
port request could issue, because none is waiting or admission holds it.
Otherwise it stops after ``STEAL_THRESHOLD`` cycles of waiting. The
controller then has the tag SRAMs, the data macros and the flag port for up
to six cycles (seven for an allocation with a forward in ``tellin_cpe_eco``).

No request is in flight during a window and only windows write tags. A tag
write is therefore built from a tag word read inside the same window, a tag
read does not need merging with pending writes, and a handle needs no tracking
while its record moves.

Windows run one at a time, in the priority fill, invalidation, allocation,
swap. The work of a window is chosen again from the state after the drain,
and a window with nothing left to do ends empty. An allocation whose set was
found fully pinned is skipped until some entry unpins. The write-back wait
polls one tracker entry a cycle through a registered match.

In ``tellin_cpe_metal`` an allocation window takes, of the waiting entries not
skipped since the last unpin, the one whose miss was accepted first. Each pair
of entries keeps one flip-flop, loaded when either entry is taken, that
records which of the two was taken first. A skipped entry thus keeps its
place, and no miss waits behind a stream of later ones, also when every miss
falls in one set. A new miss takes the first free tracker entry after the last
one taken. The fetch request register takes the first entry in fetch after the
last one issued, because a slow read channel lets entries come back for it
faster than it takes them. Fills and invalidations are taken lowest entry
first, because no allocation runs while one of them waits, so no entry can
come back ahead of it. In ``tellin_cpe`` and ``tellin_cpe_eco`` every one of
these choices takes the lowest entry, and a miss in a high entry can wait for
as long as misses keep arriving.

A window starts only when its work can finish. An allocation needs an
unpinned hot way in its set and a free write-back entry, and a fill needs its
record buffer written.

.. list-table:: Allocation window for entry E (set S, handle X)
   :header-rows: 1

   * - Cycle
     - Action
   * - W0
     - Read the hot and victim tag words of S, and the flags of S.
   * - W1
     - Choose hot way h and victim way v. A is h's occupant, B is v's.
   * - W2
     - Read h (A) and v (B) from the data macros.
   * - W3
     - Capture A in the swap buffer and B in the eviction buffer.
   * - W4
     - Write A into v. Write B into the write-back buffer if B is valid and
       dirty (a clean B is dropped). Write the hot tag word with X valid in h
       and the victim tag word with A in v. For kind update, write the entry's
       record into h. Move dirty bits (h gets 1 for kind update, 0 for a
       fetch; v gets A's), set h's reference bit, advance the hand and the
       pointer.
   * - W5
     - Release. Kind fetch goes to write-back wait or fetch; kind update
       goes to replay.

Where A is invalid, no demotion is made and v is left alone.

The hot way is chosen among the ways not pinned by a live entry. The lowest
invalid way is taken first. Otherwise the clock sweep runs from the hand and
takes the first way with its reference bit clear, clearing the bits of the
ways it passes. If all unpinned ways are referenced, it takes the first
unpinned way from the hand and clears those bits. The hand then points past
h after every allocation, an invalid way's included. The sweep clears the
reference bits of unpinned ways only.

The victim way is an invalid way first, the lower of two, and otherwise the
way that the pointer names. After a demotion the pointer is set to the other
way. It is left alone when nothing is demoted.

.. list-table:: Other windows
   :header-rows: 1

   * - Window
     - Action
   * - Fill (entry in fill, record valid)
     - W0 writes the record buffer into h, clears h's dirty bit and sets its
       reference bit. The entry goes to replay.
   * - Fill (entry in fill, read error)
     - No window. The entry goes to replay with its record marked not valid.
   * - Invalidation (entry in replay, list empty, record not valid)
     - W0 checks again, after the drain, that the list is still empty. If a
       descriptor (possibly a marker) has arrived meanwhile, the window is
       released with nothing written and replay goes on. Otherwise W0 reads
       the hot tag word, W2 writes it with h invalid, and the entry retires in
       the window's last cycle, before issue resumes.
   * - Swap (queued victim hit of B in set S, way v)
     - W0 reads tags and flags. W1 drops the swap unless v still holds B and
       an unpinned hot way h exists. h is chosen as for an allocation (lowest
       invalid unpinned way, then the clock sweep). W2 reads h (A) and v (B),
       W3 captures both, W4 writes B into h and A into v (v invalid if A
       was), with tags and dirty bits moved and h's reference bit set. The
       hand moves past h, and the victim pointer is left alone.

Tracker
-------

.. list-table:: Entry states
   :header-rows: 1

   * - State
     - Meaning
     - Next
   * - free
     -
     - allocate, at a double miss
   * - allocate
     - waits for its allocation window (no slot yet, pins nothing)
     - write-back wait, fetch or replay (fill after a forward in
       ``tellin_cpe_eco``)
   * - write-back wait
     - a write-back of X is outstanding, pins h (``tellin_cpe`` only)
     - fetch, when the write-back buffer no longer holds X
   * - fetch
     - read issued or queued for the DMA master, pins h
     - fill, at the read response
   * - fill
     - record in the buffer, pins h
     - replay, after the fill window
   * - replay
     - parked list being replayed, pins h
     - free, when its list is empty and nothing is about to park on it (and
       after the invalidation window where its record is not valid)

An entry pins its hot way from its allocation window until it retires, so a
window cannot take the slot from under a replay. An entry does not retire
while the request in issue matches it or a request in stage 1 or 2 is to park
on it. An entry in allocate whose set has no unpinned way waits. Each pin is
held by an entry that progresses without an allocation, because host reads,
fill windows and replays do not wait for one, and the set therefore unpins.

In ``tellin_cpe`` a double miss whose handle matches an entry of the
write-back buffer waits in write-back wait until the youngest matching entry's
write response has arrived. Because write-backs complete in order on one ID,
that is the moment the buffer no longer holds the handle. A poll that
compares one tracker entry a cycle releases the wait, and it shares the
buffer's handle match with the allocation windows (see Write-back match
under Late change). In ``tellin_cpe_eco`` such a miss takes its record from
the buffer instead, if the matching entry is still occupied in W2 of its
window (see Late change).

Parked queue and update register
--------------------------------

A descriptor holds a lookup's handle and request tag, or a marker for the
held update. Free descriptors are kept in a free list. Each tracker entry has
a head and a tail. One descriptor can be appended (edge 3) and one read for
replay in the same cycle, but not the same one. A descriptor appended at an
edge is read no earlier than the next cycle, because the macro returns the
old word for an address written at the same edge. Replay of an entry starts
when it enters replay and takes its descriptors from the head, one issue
slot each. Descriptors are read one at a time through a two-entry staging
buffer, which gives about two replays every three cycles, and entries in
replay are served round robin.

The response buffer holds 5 entries, its head being the ``tcp_rsp_*``
output register. With the admission rule that keeps room for every lookup in
stages 1 to 3, 5 entries let replays and lookups issue back to back while
``tcp_rsp_ready`` is high.

The update register holds one 288-bit update whose handle matched a live
entry. The update port does not issue while it is full. Its marker keeps its
arrival position among the lookups of that entry, so lookups behind it see
the update.

Write-back buffer and DMA
-------------------------

The write-back buffer is a ring of 64 entries. Allocation windows write it
at the tail, the DMA master is fed from the issue pointer, and write
responses free the head. All writes use AWID 0, so responses return in issue
order and free the head. Reads use the tracker entry as ARID. Read data goes
from the AXI register into the entry's record buffer one cycle later, with
the response status.

On the core reset alone the DMA master keeps its channel bookkeeping. A
transfer whose valid is already high is held until its handshake and counts
as issued, because AXI4 forbids withdrawing a valid. AW runs at most one
write ahead of W, and the master completes the AW or W still owed for a
write already started from its address and data registers. It takes and
drops all R and B of transfers issued before the reset. The core's readies
stay low until that is done. The table base is taken when a transfer's
address register is loaded and held until its handshake.

The DMA master takes at most one fetch and one write-back every two cycles,
keeps counts of outstanding reads and writes rather than per-ID state, and
clears its idle and stale flags one cycle after the last response. Counts are
enough because no request is taken while stale transfers are outstanding, so
any response in that time is stale. The host address is formed as the
handle plus the low 20 bits of the base, and the carry selects either the
upper bits of the base or their registered successor. Read errors are SLVERR
and DECERR. Any write response other than OKAY counts as a write error.

The register block answers at least two ``clk_reg`` edges after the last
handshake of a transfer.

The frozen design waits for the write response of a matching write-back
before it fetches. The late change forwards the record from the buffer
instead, as described in Late change.

Late change
-----------

The late change forwards a record from the write-back buffer to a double
miss of its handle. It is made as a second level, ``tellin_cpe_eco``, on the
routed database of ``tellin_cpe``. The frozen RTL is not edited. The changed
RTL is a patch applied to a copy, and the outline, pins and macro placement
stay as frozen. Every other section describes both levels unless it names
one of them.

In ``tellin_cpe`` a double miss of handle X that matches a write-back entry
waits in write-back wait for the write response of the youngest matching
entry and then reads X from host memory. In ``tellin_cpe_eco`` the
allocation window of that miss reads the youngest matching entry from the
write-back buffer into the DMA master's read data register, as if the host
had returned the record. The entry then completes through the fill path of a
host read (record buffer, fill window, replay), and no host read is made for
the miss.

Forward
~~~~~~~

A forward is made in the allocation window of a fetch entry of handle X when
X matches a write-back entry that is occupied in W2. An entry is occupied
from the edge that ends the W4 in which it is written until one edge after
its write response handshake, so an entry whose response is taken at edge b
is free from edge b + 1. Its progress does not matter. It can be written and
not yet sent, being handed to the DMA master, or sent and waiting for its
response, and a forward can take it in each of these.

.. list-table:: Allocation window of entry E (set S, handle X) in ``tellin_cpe_eco``
   :header-rows: 1

   * - Cycle
     - Action
   * - W0
     - As in ``tellin_cpe``. The write-back match handle register takes X at
       the edge that ends W0 (see Write-back match).
   * - W1
     - As in ``tellin_cpe``. A window that ends here, because S has no
       unpinned hot way, makes no forward.
   * - W2
     - The match of X against the entries occupied in W2 is registered bit
       by bit at the edge that ends W2, together with a copy of the tail
       pointer.
   * - W3
     - The youngest-entry finder works on the registered match, and its
       index is registered at the edge that ends W3.
   * - W4
     - As in ``tellin_cpe`` for a fetch. h takes the tag of X, dirty bit 0
       and reference bit 1, and its data is not written. If E is of kind
       fetch and X matched in W2, the write-back buffer also reads the
       registered index. This is the forward read. ``dma_rready`` is loaded
       low at the edge that ends W4.
   * - W5
     - ``dma_rready`` is low. At the edge that ends W5 the read data register
       takes the read data, with entry E and error bit 0, and ``fill_valid``
       rises as for an R beat. A window without a forward ends here with
       the release, as in ``tellin_cpe``.
   * - W6
     - Only after a forward read. Release. The forward fill reaches the
       tracker at the edge that ends W6, together with the release, and E
       goes to fill with its record buffer written and its record valid.

The fill window of E then writes the record buffer into h and E goes to
replay, as after a host read. An allocation of kind update makes no forward,
because the update replaces the whole record.

W6 is needed because the forward fill reaches the tracker one edge after W5.
A release at the end of W5 would put E in fetch, or in write-back wait when X
still matched in W4. An entry in fetch is taken into the fetch request
register at the next edge, before the fill arrives, and an AR of X would
follow. W6 has no action but the release and adds one cycle of stopped issue
to each forward.

The forward is clean, because the write-back entry still carries the same
record to the host. The write-back entry is not changed by the forward. It is
sent, answered and freed in ring order as in ``tellin_cpe``.

Read data register
~~~~~~~~~~~~~~~~~~

The forward enters the DMA master's read data register (``fill_data``,
``fill_entry``, ``fill_error``) through a select at its D inputs. The
register is loaded in one of two ways.

.. list-table::
   :header-rows: 1

   * - Item
     - R beat
     - Forward
   * - Loaded at
     - the R handshake
     - the edge that ends W5, marked by the flag ``forward_fill``
   * - ``fill_data``
     - ``dma_rdata``
     - read data of the write-back buffer
   * - ``fill_entry``
     - ``dma_rid``
     - E
   * - ``fill_error``
     - set for SLVERR and DECERR
     - 0
   * - ``fill_valid`` in the next cycle
     - set unless the core is in reset or responses are stale
     - the same

``dma_rready`` is a register, high out of chip reset in ``tellin_cpe``. In
``tellin_cpe_eco`` it is loaded low from the forward read, so it is low in W5
alone, and no R handshake can fall into the cycle in which the register takes
the forward. A master may hold RREADY low in any cycle, and an R beat that the
host presents in W5 stays valid until it is taken in a later cycle, as AXI4
requires of a valid. An R beat taken at the edge that ends W4 is written into
its record buffer at the edge that ends W5, from the value that the register
holds before the forward replaces it. One taken at the edge that ends W6 or
later follows the forward, so the register never has to hold two records.
The forward issues no AR and takes no R. The read count, the stale test and
the idle flag follow ARs and R handshakes only, and FETCHES counts R
handshakes, so none of them sees the forward.

The forward fill and the release of the window reach the tracker at the same
edge, the one that ends W6. The entry logic of ``tellin_cpe`` already gives a
fill precedence over the release, so E goes from allocate straight to fill
and is never in fetch or write-back wait. The fetch queue never sees E, and
the tracker is not changed.

The select is placed at the register and not on the hot write bus, because
only the register lies beside the write-back macros. In the frozen layout the
roots of the hot write bus, the last gates before the buffer trees into the
write data pins of the eight hot macros, are spread over the whole data block
(x 95 to 198 um, all rows), while the write-back macros and the ECO region
are in the east band (x 220 to 246 um). The 256 flip-flops of the read data
register sit at x 237 to 285 um. A forward onto the hot write bus, with its
261 selects in the ECO region, needed 2,589 repair buffers, missed setup by
180 ps and left 3,700 router violations (Design review, Late change, row 39).
Through the register the forward costs one cycle of ``dma_rready``, the W6
of its window and the 4 cycles of a fill window.

Write-back match
~~~~~~~~~~~~~~~~

The write-back buffer has one 64-entry handle match, whose handle comes from
one 20-bit register in the migration controller
(``writeback_match_handle``). The allocation window and the write-back wait
poll share it. The poll steps through the tracker entries one a cycle. The
register is loaded by these rules, which are those of the frozen RTL and hold
in both levels:

- While a migration window is open, the register takes the window's handle at
  every edge. It holds X from the edge that ends W0 until the window closes,
  so the matches registered at the ends of W2, W4 and W5 are those of X.
- Outside windows the register takes the handle of the tracker entry that
  the poll has reached.
- The poll releases an entry only from the compare of a handle that it loaded
  itself, and never while a window is open. Any other poll result is dropped,
  and the poll comes back to that entry on its next round.

The window therefore owns the register from the edge that ends W0 until the
first edge after the window, and the forward needs no handle register of its
own. The per-entry match registered at the end of W2, and the youngest index
found from it, are therefore always those of X.

Youngest entry
~~~~~~~~~~~~~~

All write-backs use AWID 0 and complete in order, so the newest record of X
in the buffer is the matching entry nearest the tail. With M the match vector
over the 64 entries, the youngest entry is the highest index of M below the
tail pointer if there is one, and otherwise the highest index of M. This
holds when the occupied entries wrap past entry 63. The frozen RTL computes
the index by rotating M by the head pointer, and synthesis removed that logic
because nothing reads it in ``tellin_cpe``. ``tellin_cpe_eco`` replaces it
with the tail mask, which costs about 375 cells against about 1,050.

The finder works on registers beside the write-back comparators, all loaded
in every cycle and read in one window cycle only.

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Loaded from
     - Read in
   * - ``forward_match``
     - 64
     - the per-entry match of the handle register, with the occupied bit
     - W3
   * - ``forward_tail``
     - 6
     - the tail pointer
     - W3
   * - ``forward_slot``
     - 6
     - the finder
     - W4

In W3 the first two hold the match of X in W2 and the tail of W2. The tail
does not move between W2 and the edge that ends W4, because the buffer is
written only at the end of W4 of an allocation and windows run one at a
time, so the finder in W3 gives the index that it would give in W2. The copy
of the tail keeps the finder off the fan-out of the write pointer, which
drives the write address of the four macros and the clock gates of the 64
handle registers. No index is kept per tracker entry, because the forward
read is made in the window that made the match and no younger write-back of X
can enter the buffer before that. The only write into the buffer in the
window is the victim occupant B at W4, and B is not X, because X missed both
tiers. From the window until its entry retires, X is pinned in h, and a
write-back of X can come only from a later eviction of X from the victim
tier.

A later demotion and eviction of X writes a younger entry, which the next miss
of X takes. This needs an update of X first, because the forwarded copy is
clean and a clean victim is dropped. One write-back entry can be forwarded
more than once. An example is a forwarded copy that is demoted and then
dropped from the victim tier while its write is still held, followed by
another miss of X.

Read port of the write-back buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four register files have one read port, shared by the forward read and
the hand-off to the DMA master, which is fed from the issue pointer (``send``
in the RTL). The forward read has priority and never waits. An entry is unsent
from the edge that ends the W4 in which it is written until its hand-off.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Read address
     - Hand-off valid in the next cycle
   * - W4 of a window with a forward
     - registered youngest index
     - low
   * - any other cycle with an unsent entry
     - issue pointer
     - high, unless a hand-off takes place in this cycle

The data of the forward read is on the read data lines in W5, where the read
data register takes it. The hand-off valid is low then, so the DMA master's
write data register does not. The hand-off loses one read for each forward
and is delayed by at most one cycle. At most one forward is made in an
allocation window. A hand-off in W4 itself takes the data read in W3 and
completes, even where the forward reads the same entry. The forward read and
the write of B at the end of W4 meet different entries, because the tail
entry was free in W2 and the forwarded entry was occupied. The order and the
data of the writes do not change, because an entry is never written again
while it is occupied.

Special cases
~~~~~~~~~~~~~

Write response during the forward
  The forward needs the youngest matching entry to be occupied in W2 only. A
  write response that frees it afterwards, up to the read in W4, does not
  stop the forward, and there is no fall-back to a host read. A freed entry
  keeps its data until the tail reaches it again. The only write into the
  buffer from W2 to the read is the one at the end of W4 of this window,
  into the tail entry, which was free in W2 and is therefore not the
  forwarded entry. The next write after it comes from a later window, after
  the read. If the response of the youngest matching
  entry is taken at the edge that ends W0 or earlier, no entry of X is
  occupied in W2. No forward is made, and the entry fetches as in
  ``tellin_cpe``. After an OKAY response host memory holds the same record.

Write error
  A write response other than OKAY frees its entry and counts in
  DMA_WRITE_ERRORS, as in ``tellin_cpe``. A forward from that entry still
  returns the buffered record, without the error bit. An error response taken
  at the edge that ends W0 or earlier leaves no entry to forward from, so the
  entry fetches and its lookups get what the host returns for X, with the
  error bit of the read response. Host memory of X stays undefined, and a miss
  of X after its clean copy has left the block reads that undefined record, as
  in ``tellin_cpe``.

Update of X
  No request issues during a window. An update of X accepted after the
  lookup that missed, before the window or while it runs, matches the live
  entry of X and parks its marker behind the lookups already parked. The
  replay answers those lookups with the forwarded record and then writes the
  update, so later lookups see it. An update of X that reaches the pipeline
  before any lookup of X takes an entry of kind update, which makes no
  forward.

Write-back wait
  In ``tellin_cpe_eco`` no entry enters write-back wait. The state and its
  poll are kept unchanged. A window without a forward chooses write-back
  wait from the match of X registered at the edge that ends W4, and one with
  a forward from the match registered at the edge that ends W5. A match
  there implies a match in W2, because the only write into the buffer between
  them is the victim occupant B, which is not X. Without a match in W2 no
  entry is chosen for write-back wait. With a forward, the fill reaches the
  tracker at the edge of that choice and takes precedence.

Core reset
  ``rst_n`` clears the window, the tracker and the write-back buffer. While
  the core reset is asserted no forward read is taken, and ``fill_valid`` is
  not set, as for an R beat. A forward read made in the last cycle before
  the synchronized reset rises still holds ``dma_rready`` low in the first
  cycle of the reset, and its data is dropped. The registers of the finder
  and the two flags of the forward in the migration controller have no
  reset. They are loaded in every cycle and read only in a window, which the
  reset closes. The DMA master's counts never
  include a forward, so its handling of the transfers issued before the reset
  is unchanged. A W beat that it still owes is sent from its own write data
  register, which the forward does not load.

Latency
~~~~~~~

The tables give a lookup of X with no other request, replay or window in
flight, and with ``tcp_rsp_ready`` and ``dma_arready`` high. Edges count from
the lookup handshake.

.. list-table:: Forward, by clock edge (``tellin_cpe_eco``)
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - Lookup handshake.
   * - 2
     - Stage 2 register: double miss.
   * - 3
     - Entry E taken in allocate. The lookup parks on it.
   * - 6
     - Window open (W0 is the cycle from edge 6 to edge 7).
   * - 7
     - End of W0: write-back match handle register holds X.
   * - 9
     - End of W2: match and tail copy registered.
   * - 10
     - End of W3: youngest index registered.
   * - 11
     - End of W4: forward read. ``dma_rready`` low until edge 12.
   * - 12
     - End of W5: read data register takes the record.
   * - 13
     - End of W6: E in fill, record buffer written.
   * - 17
     - End of the fill window (W0 from edge 16 to edge 17): record in h, E
       in replay.
   * - 20
     - Replay of the lookup issues.
   * - 24
     - Response handshake at the earliest.

Here b is the edge of the write response handshake of the youngest write-back
entry of X, and L is the number of cycles from the AR handshake to the R
handshake. The entry is occupied in W2 (edge 8 to 9) when b is 8 or more, and
in W4 (edge 10 to 11) when b is 10 or more. An entry that goes to fetch at
edge f has its response handshake at f + 15 + L, and an allocation that
chooses fetch puts its entry there at edge 12. The forward loads its record at
edge 12, and the response follows 12 cycles later, as after any R handshake.

In ``tellin_cpe`` the poll first loads the handle register at edge 13, after
the window, and a release takes two more edges. An entry therefore leaves
write-back wait at edge max(b + 3, 15) + p, where p is the wait for the poll
to come round to the entry. p is 0 to ``TRACKER_ENTRIES`` - 1 cycles, and
more while windows run.

.. list-table:: Response handshake, cycles after the lookup handshake
   :header-rows: 1

   * - Case
     - Cycles
   * - ``tellin_cpe_eco``, b of 8 or more (forward)
     - 24
   * - ``tellin_cpe_eco``, b of 7 or less, or no write-back of X held
     - 27 + L
   * - ``tellin_cpe``, b of 10 or more (write-back wait)
     - max(b + 18, 30) + L + p
   * - ``tellin_cpe``, b of 9 or less, or no write-back of X held
     - 27 + L

The forward thus takes 22 cycles from the miss decision at edge 2. Under
traffic the window can wait up to ``STEAL_THRESHOLD`` cycles and the replay
can wait behind other windows and replays, in both levels.

Timing
~~~~~~

The change adds four paths that must close in one cycle: the compare into
the match register in W2, the finder in W3, the forward read in W4, and the
forward data with its select in W5. The table gives their arrival in the
synthesized netlist of the changed RTL, timed at the slow corner with ideal
clocks and no wires, and the estimate of synthesis itself, which adds its own
wire and buffer model. The available time is 1,078 ps less setup, about 1,061
ps.

.. list-table::
   :header-rows: 1

   * - Path
     - Cycle
     - Synthesized
     - Synthesis estimate
   * - Compare: ``writeback_match_handle`` fanned out to 64 comparators,
       20-bit compare with the occupied bit, ``forward_match``
     - W2
     - 484 ps
     - 629 ps
   * - Finder: ``forward_tail`` and ``forward_match``, tail mask, two 64-to-6
       priority encoders, select, ``forward_slot``
     - W3
     - 764 ps
     - 993 ps
   * - Forward read: decode from window flip-flops, the read address
       multiplexer and read enable of the four register files, and the D
       inputs of ``dma_rready`` and ``forward_fill``
     - W4
     - 577 ps (read address)
     -
   * - Forward data: register file clock to output (240 ps with the
       derate), a short run across the east band, select at the D input of
       ``fill_data``
     - W5
     - 265 ps
     -
   * - Select of ``fill_data``: ``forward_fill`` to 256 selects through a
       buffer tree
     - W5
     - 314 ps
     -

A layout trial of the earlier design, which ran the compare and the finder
together in W2, missed setup by 270 ps on the path from
``u_migrate.writeback_match_handle`` through the compares and the finder into
``u_wb.forward_slot``. The handle register sits in the middle of the block,
about 130 um from the comparators in the east band, and repair spent 1,887
cells on the path without closing it (Design review, Late change, row 40).
The W2 path now ends at flip-flops that must be placed beside the
comparators. It is the frozen match path into ``match_hit`` without the
64-input OR and the run back to the migration controller, and that path
meets timing in the frozen layout.

The finder is now the tightest path of the change, with 78 ps left in the
estimate of synthesis. Its inputs, gates and output all lie in the east band,
and the only long wires are the fan-out of the six ``forward_tail`` bits. With
the live tail pointer in place of the copy, the estimate was 95 ps short,
because the pointer already drives the write addresses and the handle clock
gates. The DMA read data port passes the select before ``fill_data``, one gate
level (about 25 ps) inside the 523 ps of DMA port paths. The figures rest on
typical-only macro views and are estimates. Placed figures come from the
layout of the change.

Instance estimate
~~~~~~~~~~~~~~~~~

The estimate is taken from the synthesized netlist of the frozen RTL (50,681
standard cells and 19 macros). The 64-entry handle match of the write-back
buffer is reused as it is (about 2,000 cells), with its handle register and
that register's select between the window and the poll. For 46 of the 64
entries the netlist merges the entry's compare into the OR tree, so those
entries need one new cell each for their match bit. A changed instance is an
existing cell or macro whose connections or type change.

.. list-table::
   :header-rows: 1

   * - Item
     - Added
     - Changed
   * - Youngest-entry finder (64 compares with the tail pointer, two 64-to-6
       priority encoders, select)
     - 375
     - 0
   * - Match bits of 46 entries
     - 46
     - 0
   * - Write-back match handle register: X from the end of W0, held against
       the poll
     - 0
     - 0
   * - Flip-flops: youngest index (6) and ``forward_fill`` (1), with the
       decode of the forward read
     - 12
     - 0
   * - Flip-flops of the W3 finder: ``forward_match`` (64) and
       ``forward_tail`` (6)
     - 70
     - 0
   * - Flags ``forward_hit`` and ``forward_made`` in the migration
       controller, and the release moved to W6 after a forward
     - 5
     - 2
   * - Read-port arbiter: address multiplexer (6 bits), read enable,
       hand-off valid, read address pins of the four macros
     - 8
     - 6
   * - Select at the D inputs of ``fill_data`` (256 bits), with its buffers
     - 276
     - 256
   * - Selects of ``fill_entry`` (6 bits) and ``fill_error``
     - 7
     - 7
   * - ``dma_rready`` low after a forward read
     - 2
     - 1
   * - ``fill_valid`` on a forward
     - 1
     - 1
   * - Enable of the read data clock gate
     - 1
     - 1
   * - Tracker
     - 0
     - 0
   * - Scan chain links of the 79 new flip-flops
     - 0
     - 79
   * - Total
     - 803
     - 353

The handle register line costs nothing, because the frozen register already
takes the window's handle in every window cycle and the poll already drops
its results there. The tracker line costs nothing, because the frozen entry
logic already lets the fill win over the release. The change adds or changes
1,156 instances, against the limit of 1,500. That leaves 344 for the buffers
and resizing of the timing repair after the change. The synthesized netlist
of the changed RTL has 51,344 cells, 663 more than the frozen one, and 79 more
registers. The estimate assumes that the comparators are tapped rather than
synthesized again.

Both protocol models take the forward under a switch (``LATE_CHANGE``), so
they check ``tellin_cpe`` and ``tellin_cpe_eco``. In both, the forwarded
record of the youngest matching entry reaches the tracker as a fill, and the
fill window and replay follow as after a host read. The pipeline model also
has the match at W2, the forward read at W4 on the shared read port,
``dma_rready`` low in W5 and the release at W6 that meets the fill, with a
fetch of another set whose R beat can fall in W4 to W6. Neither model finds
an error in ``tellin_cpe_eco``. The pipeline model of the change leaves out
the victim-hit swap, which never touches the write-back buffer, to stay under
five minutes. Write errors, the core reset during a forward, the counters
and the latency are not modelled.

Metal revision
--------------

The metal revision, ``tellin_cpe_metal``, adds two status bits and a
revision field to the register map of ``tellin_cpe_eco`` (Tellin-CPE
interface, Registers), and takes its tracker entries in the order given
under Migration windows. STATUS[2] is the write-back buffer's own full term
(its count at 64), which already holds back allocations. STATUS[3] compares
the tracker's live count register with the entry count, so it is right at
every size from 8 to 32, one ``clk`` cycle behind the entries, as the
interface states. The revision reads 0x01 in bits [31:24] of PARAMETERS.
The new bits are ORed into the read multiplexer ahead of ``csr_rdata``.

The status paths start at registers of both clocks. The ``read_index``
flip-flops are on ``clk_reg``, so those paths have the full register clock
period of 2,222 ps. The write-back count and the tracker's live count are on
``clk``, and every ``clk_reg`` edge is a ``clk`` edge, so their paths have one
``clk`` period, as the OCCUPANCY fields already do.

It is laid out afresh from its own netlist with the released block's flow
settings, the ports' buffers held from the repair after the clock tree, in
release 1.0's outline with its pins, pin order, macro placement, M8 and M9
grid and reserved M7 tracks, which its sign-off holds to the late change's
final DEF. Release 1.1 was first made as a change of metal and vias only on
the late change's layout, from eleven spare gates (``runs/metal.rst``). The
mended work choices add 152 flip-flops, which the spare pool could not
carry.

Speed grade
-----------

The speed grade, ``tellin_cpe_1ghz``, is release 1.1 with a core clock of 1
GHz. At the ports it behaves as ``tellin_cpe_metal`` in every cycle, with the
late change's forward, STATUS[2] and STATUS[3] as in release 1.1 and the
revision field at 0x01. It is laid out afresh from the RTL of release 1.1,
with RTL changes of its own (see RTL changes below), its own functional
constraints, flow settings added to those of the released block, and a
sign-off configuration of its own with locked limits. The metal revision's
terms are therefore synthesized from the RTL with the rest of the logic
rather than built from spare gates. The testbench of release 1.1, with the
cases of the late change and the metal revision, runs on the grade
unchanged. The released levels keep their RTL, scripts and settings and
rebuild as before.

.. list-table:: Clocks of the speed grade
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 1.000 ns
     - port ``clk``
   * - ``clk_reg``
     - 2.000 ns
     - the divider's clock gate, opened by ``clk_reg_en`` in every other
       ``clk`` cycle, as in release 1.1
   * - ``clk_shift``
     - 10 ns
     - port ``clk``, shift mode only

The modes, the clock uncertainty, OCV and the corners are those of release
1.1. The input and output delays of the ports stay the same in picoseconds,
because the delays of the neighbouring engines and of the chip's pipeline
flops do not shrink with this block's clock. The limits of the grade differ
from those of release 1.1 only in the clock periods, in two goals on the
die's width and height (see Drop-in rules), and where the clock enters a
target. The sustained hit workload of one lookup and one update every two
cycles gives 500 M/s of each, the hit latency stays 5 cycles against the
bound of 8, and the macro power for IR analysis is scaled with the clock to
3.34 mW per 256x128 macro and 1.12 mW per other macro.

Budgets at 1.000 ns
~~~~~~~~~~~~~~~~~~~

At the slow corner a path of release 1.1 loses the 111 ps by which the
period shrinks, so its slack at 1.000 ns is its slack at 1.111 ns less
111 ps. The released budgets are given in Timing budgets. The table gives
those of the grade against the worst paths of release 1.1.

.. list-table::
   :header-rows: 1

   * - Path
     - Available at 1.000 ns
     - Release 1.1 at 1.111 ns
     - At 1.000 ns
   * - Register to register: 1,000 - 33
     - 967 ps less OCV
     - Tracker match and park decision, from ``u_tracker.state`` to
       ``u_park.head``, +89.4 ps (the worst path of ``tellin_cpe``)
     - about 22 ps short
   * - Register to register, late change
     - 967 ps less OCV
     - Youngest-entry finder in W3, 78 ps left in the estimate of synthesis
       (see Late change, Timing)
     - about 33 ps short
   * - TCP port paths: 1,000 - 445 - 33
     - 522 ps to a register, about 245 ps to a clock gate enable
     - not read
     - ``tcp_rsp_ready`` into the store gate, +63.8 ps in the grade's
       layout (run 24)
   * - DMA port paths: 1,000 - 555 - 33
     - 412 ps to a register, about 135 ps to a clock gate enable, whose
       early clock and setup took 277 ps in the grade's layout (run 24)
     - ``dma_rvalid`` to the enable of the DMA master's read data clock
       gate, +69.4 ps (the worst path of ``tellin_cpe_metal``, run 19), with
       197.5 ps of data path
     - about 42 ps short
   * - Register bus: 2,000 - 1,000 - 33, on ``clk_reg``
     - 967 ps
     - not read
     - every path from ``clk_reg`` to ``clk_reg`` loses 222 ps

The trial at 1.000 ns (run 21) showed that these estimates from release
1.1's records do not fall short once the block is laid out afresh: the DMA
read data gate, the finder and the tracker match were all over 60 ps in
its routed timing. Its worst placed paths ended at the hot SRAMs' write
data instead, and those are the cones that the RTL changes below shorten.
Paths that cross between ``clk`` and ``clk_reg``, such as the status and
occupancy terms read by the register block, keep one ``clk`` period and fall
under the first row.

Capture edges
~~~~~~~~~~~~~

The testbench of release 1.1 is held unchanged and checks the port cycles
exactly. Among them are the hit latency of 5 cycles, a forward answered in
24 cycles and a fetch answered in 27 cycles plus the host's read latency
(see Late change, Latency). No register stage may therefore be added on a
path that a port can see. A change may restructure a cone, move logic across
an internal register or copy a register, as long as every output port still
changes at the same edge as in release 1.1 for the same inputs. A flip-flop
on ``dma_rvalid`` ahead of the read data clock gate, for example, would
answer every fetch in 28 cycles plus the read latency, which the testbench
fails.

The testbench's fetch-rate run keeps its host read latency of 900 cycles.
At 1.000 ns that is a round trip of 0.9 us, so the grade's fetches per
microsecond are measured at 0.9 us and not at the 1 us of release 1.1's
figure.

Drop-in rules
~~~~~~~~~~~~~

Either instance on the chip can take the grade in place of release 1.1. The
grade keeps these as release 1.1 has them:

- the die of RTL freeze, held by sign-off goals on its area, width and
  height,
- every pin, with its layer, position and order on its edge,
- the layer plan of Floorplan, with signals on M1 to M7, power on M8 and M9
  and one M7 track in three reserved over the whole outline for the chip's
  packet bus,
- the ports, clocks and modes by name.

Pins, pin order and outline must equal those of the final layout of release
1.1. The macros, standard cells and wiring inside the outline are placed and
routed afresh. The routed layout then takes the compact derivative's
post-route timing and ECO stages (see Compact derivative, Post-route stage)
with the grade's functional constraints, because the flow's hold repair left
the write-back register files' data inputs up to 3.3 ps short of hold at FF
in sign-off's timing of the layout of release 1.7's RTL.

RTL changes
~~~~~~~~~~~

The grade's RTL is that of release 1.1 with the changes below, applied as a
patch to a copy, so that the released RTL is not edited. Each entry names
the path that it shortens, what the change does, and why no port cycle or
capture edge moves. The placed worst slack went from -42.3 ps to +21.4 ps
with them.

.. list-table::
   :header-rows: 1

   * - Path
     - Change
     - Port cycles and capture edges
   * - ``u_migrate.choice_entry`` to the hot SRAMs' write data
     - ``choice_select`` holds ``choice_entry`` decoded to one bit per
       tracker entry. It is loaded at the same edge as ``choice_entry``,
       from the same clock gate, and the tracker selects the window record
       with an AND-OR of it in place of a 16-way multiplexer on the binary
       index.
     - ``choice_select`` equals the decoded ``choice_entry`` in every cycle,
       so the same record reaches the write bus in the same cycle.
   * - ``u_pipe.window_state`` to the hot SRAMs' write data
     - ``write_window`` is a flip-flop loaded with the next state's
       ``window_open`` and drives the write bus selects in place of the
       decode of the window state.
     - ``write_window`` equals ``window_open`` in every cycle, reset
       included, so the bus carries the same record in the same cycle.
   * - ``u_tracker.state`` to ``u_park.head``, and the free map to the
       tails
     - The parked queue's round-robin grant is one-hot, with the pointer
       kept as a mask of the entries after the last one read. A read that
       leaves descriptors behind keeps the slot that it read in ``head``
       and sets ``advance``, and the successor is looked up from registers
       in the next cycle, so that the lookup leaves the grant's path. The
       free search works in groups of eight. A link behind a tail that the
       same cycle's read frees is written, and is never read.
     - The head seen by every read (``head_now``) equals the released
       head in every cycle, and every read, append and replay falls in the
       same cycle as in release 1.1, so parked lookups are answered in the
       same cycles and in the same order.

The DMA read data gate and the finder, which the estimates above pointed
at, were left as they are, because the routed trial met them with margin.

Compact derivative
------------------

The compact derivative, ``tellin_cpe_compact``, is release 1.1 laid out
afresh in the next chip's slot, a die of 247.32 x 195.32 um (48,307 um2)
in place of 291.32 x 195.32 um, 15% less area. Its function is that of
``tellin_cpe_metal`` in every cycle: the RTL is release 1.1's with the late
change's and the metal revision's patches, unchanged, and release 1.1's
testbench runs on it with both of its defines at 1.111 ns. Clocks, modes,
budgets and port names are the released ones. The released levels and the
speed grade keep their RTL, scripts and settings.

Outline
~~~~~~~

The slot keeps the released height, so the core is 243 x 191 um (4,500
sites by 707 rows) with 2.16 um to the die edge on every side. The west
(``tcp_*``) and east (``dma_*``) pins keep release 1.1's heights, layers
and order, and the north pins keep their order over the narrower edge.
Signals use M1 to M7 and supplies M8 and M9, and one M7 track in three is
kept free over the whole outline, as in the released block.

Requirement 7 (about 1.5 to 1 at 50% starting utilization, fixed at RTL
freeze) set the released outline, which stays in every released level. No
core 15% smaller can keep 50%, and at 1.5 to 1 the core would be 175.9 um
tall, under the 176.9 um that the two macro rows and their channels need.
The derivative is a second part whose outline the next chip's slot sets,
and it departs from requirement 7 for that reason alone.

.. list-table:: Outline of the compact derivative
   :header-rows: 1

   * - Figure
     - Released
     - Compact
   * - Core
     - 287 x 191 um, 54,817 um2
     - 243 x 191 um, 46,413 um2
   * - Aspect
     - 1.50 to 1
     - 1.27 to 1
   * - Starting utilization (8,192 um2 of synthesized cells and 19,078 um2
       of macros)
     - 49.7%
     - 58.8%
   * - Final utilization (about 10,700 um2 of placed cells)
     - about 54%
     - about 64%
   * - Utilization limit of the floorplan check
     - 60%
     - 68%

The final figure adds the growth of release 1.1 from synthesis to routing
(buffers, hold cells, clock tree and taps, about 30% of the cell area). The
compact's floorplan check holds utilization to 68%, which leaves about one
sixth of the cell area (some 1,800 um2) above that figure for repair and no
more.

Channel plan
~~~~~~~~~~~~

Area is not the limit; routing at the macros is. Over the SRAMs only M5 to
M7 carry signals, and M7 has lost a third to the reserved tracks, so M6 is
the one horizontal layer there and M5 and M7 the vertical ones. Each
channel between the halves of a way pair must carry, where the two rows
meet, the 256 read bits of one row to the gather gates of the other and the
256 write bits from the row gap to both rows, with the address and strobes:
about 530 nets across the channel's width. The tracks free in a channel of
width w, after the router's adjustments (25% on M2 to M4, 10% on M5 and
M6, 5% on M7) and the reserved M7 tracks, are w / 0.036 x 0.75 on M3,
w / 0.048 x 0.9 on M5 and w / 0.064 x 2/3 x 0.95 on M7. A horizontal
crossing of height h has h / 0.048 x 0.75 tracks on M4 and h / 0.064 x 0.9
on M6. On M2 the kit gives seven tracks in each 0.27 um row, one of which
lies under the row's rail, so M2 has h / 0.27 x 6 x 0.75.

.. list-table:: Channel plan
   :header-rows: 1

   * - Crossing
     - Nets
     - Free tracks
     - Load
   * - Way-pair channel at the row gap, 15 um (released)
     - about 530
     - 741 (M3 312, M5 281, M7 148)
     - 72%
   * - Way-pair channel at the row gap, 18 um (compact)
     - about 530
     - 890 (M3 375, M5 337, M7 178)
     - 60%
   * - Victim pair's channel at the row gap, 22 um (compact)
     - about 530
     - 1,087 (M3 458, M5 412, M7 217)
     - 49%
   * - Block's east edge, between the victim column and the east band
     - about 1,540 (hot and victim reads, record read, update record,
       both window records, address and control)
     - about 2,770 (M6 over both rows 2,362; M2, M4 and M6 in the south
       channel and the row gap 410)
     - 56%
   * - Block's west edge, between the west band and hot ways 0 and 1
     - about 540 (record read, update record, address and control)
     - about 2,800
     - 19%
   * - South channel under the south row, 4.32 um
     - the south row's read pins lie in its lowest 37 um and leave on M2
       and M4 under the row
     - 200 (M2 72, M4 67, M6 61)
     - local
   * - Band edges beside the block, bands 39.5 um wide
     - the record buses above, at the block's edges
     - M3, M5 and M7 over the band's width
     - local

The plan widens each way-pair channel from 15 to 18 um, which brings the
load where the rows meet from about 72% to 60%, and keeps the released
arrangement of the block otherwise: two rows of three way pairs, hot ways 0
and 2 and victim way 0 in the south row, each column gathering its two ways,
the victim column nearest the east band, where the migration buffers' read
buses end.

The layout departs from this plan as described under Floorplan. The north
row is upside down, so the read pins of a column's two ways lie at the
block's south and north edges, and the victim pair's channel is 22 um wide.
The row gap, the horizontal channel between the two rows, has no line in
the plan. It has about 210 tracks of its own (M2 76, M4 71 and M6 64 over
4.58 um), besides M6 over the rows, and it holds the overflow that remains
after every route of the global route stage. On the block's east edge the
M2 and M4 tracks of the south channel and of most of the row gap run into
the write-back column, which blocks M1 to M4 from y 2.16 to 120.88 um but
for three gaps of 2.24 um. Of the row gap only the 2.24 um at y 90.64 um
passes. M2 and M4 above that column are not counted, so the edge's total
stands.

The crossings of a laid-out block are counted from the guides of its last
global route (``make compact-crossings``). For each gcell edge across the
row gap, and across the strip of 10.8 um beside the ``dma_*`` pins up to the
top of the write-back column, the count is the nets that the route takes
from one gcell to the next on M2, M4 and M6, against the layer's tracks in
the gcell after the router's adjustment (M2 without the track under each
rail). Only the gcell rows wholly inside the row gap are counted, seven of
them in 3.99 of its 4.58 um. Run 59 gives:

.. list-table:: Crossings counted on run 59's global route
   :header-rows: 1

   * - Crossing
     - Most nets across one cut
     - Tracks
     - Load
   * - Row gap, all layers
     - 140
     - 181
     - 77%
   * - Row gap, M2 / M4 / M6 (worst cut of each)
     - 51 / 57 / 42
     - 63 / 62 / 56
     - 81% / 92% / 75%
   * - Strip beside the ``dma_*`` pins, all layers
     - 1,550
     - 5,362
     - 29%
   * - Strip beside the ``dma_*`` pins, M4 (worst cut)
     - 833
     - 1,846
     - 45%

At 77% the row gap is loaded beyond every crossing of the plan, where the
released way-pair channels' 72% was the reason to widen them. Its densest cuts
lie over the second pair and over the victim pair's low half. A wider gap does
not lower the load, because its rows take cells as well: at 6.74 um (trial AK)
the gap holds 210 nets on 284 tracks at its worst cut, 74%. The strip beside
the ``dma_*`` pins is not short of tracks across its depth. Its overflow in
run 59 lay on single gcell edges among the cells packed there, and that is a
matter of density (Bands and strips, below).

Floorplan
~~~~~~~~~

The floorplan was designed from the plan and then judged at placement and at
global routing in 29 trials (runs 28 to 56), from three arrangements of the
data block: the released one, the south row upside down, and the north row
upside down. The trials showed that the read pins, in the lowest 37 um of
each data macro, set the horizontal load: with both rows upright the south
row's reads crowd the south core edge, and with both facing the row gap the
gathered reads, the write records and the migration buffers crowd the gap
over the victim pair. The compact turns the north row upside down, so that
the read pins of the two rows lie along the block's south and north edges
and the gathered reads leave the columns in two bands.

.. list-table:: Data block of the compact derivative
   :header-rows: 1

   * - Item
     - Value
   * - South row (hot ways 0 and 2, victim way 0)
     - low halves MY, high halves R0, 4.32 um above the core edge
   * - North row (hot ways 1 and 3, victim way 1)
     - low halves R180, high halves MX, with a 4.58 um row gap above the
       south row (placed at y 95.064 um)
   * - Way-pair channels, west to east
     - 18, 18 and 22 um (the victim pair)
   * - Halos
     - 1.4 um beside every macro, 0.54 um above and below; rows stop there,
       so each M4 pin is reached through free tracks
   * - South channel
     - 4.32 um under the south row, without cells, for the south row's read
       pins
   * - Channel mouths
     - rows cut 4 um deep at each end of a way-pair channel, at the row gap
       and at the south channel, so that neither placement nor repair puts a
       cell where the buses turn into the channel
   * - Band macros
     - tag SRAMs and the parked-queue macro against the block's west edge,
       write-back macros against its east edge, ECO region beside them
   * - Write-back column
     - stacked without steps, from y 2.16 to 86.32 um and from 95.04 to
       123.04 um, so that its one opening lies level with the row gap
   * - ECO region
     - 2,000 um2 beside the write-back column, shared with the band's logic
       at a 40% density cap, the spare pool placed in it without a group

The data block is 163.92 um wide, so each band is 39.5 um wide from the
core edge to the data macros, with 38.1 um of rows outside the halos.
Release 1.3 (run 59) kept the ECO region for the spare pool alone, so that
below y 121 um the write-back column and the region left 10.5 um of rows at
the core edge, beside 459 of the 738 ``dma_*`` pins. Those rows carried the
DMA master's logic at 72% cell density (taps and fill excluded), against
47% over all rows of the core and 27% in the same strip, 43 um wide, of the
frozen block, and the last route's added overflow lay there. The east band
is now planned for its logic (Bands and strips, below).

Every cell is placed with one site of padding on each side. The flow's first
global route runs 100 congestion iterations, and the layout is routed again
as a whole after each repair on global-route parasitics. The flow's own
global route must end with no overflow at its first route and after each of
its repairs, counted by the project's overflow check. Run 59 ended with 1,
1, 1 and 3 tracks, and run 69, with the east band planned and the hold
repair of Hold and clocks, ends with 2, 2, 2 and 0, one track over on each
of two gcell edges in the north band at each of its first three routes
(see Open items of the README).

Bands and strips
~~~~~~~~~~~~~~~~

The west and east bands run from the core edge to the data block over the
core's full height. The strip at a pin edge is the 10.8 um of rows next to
the west, east or north core edge, five steps of the macro grid and about
the 10.5 um of rows that the ECO region left beside the ``dma_*`` pins in run
59. The density of an area is its cell area, taps, end caps and fill
excluded, over its rows outside hard placement blockages and outside the
region of a group. A group's region serves the group's members alone, so
they are left out as well.

The limit is 60%, the target density of global placement (``PLACE_DENSITY``
0.60). Placement spreads the synthesized cells until no bin holds much more
than 60%, and the repairs then add about 30% to the cell area. Over the whole
core the final 10,700 um2 of cells lie on about 20,000 um2 of free rows (53%)
while the ECO region is kept for its spare pool, and on about 22,000 um2 (49%)
when the region is shared. A band or strip that ends above 60% has taken cells
for which placement left no room, and the tracks over it are spent on their
pins. The compact sets the limit in its settings (``BAND_DENSITY_LIMIT =
60``), and the floorplan check measures the two bands and three strips only
for a level that sets it.

.. list-table:: Band and strip densities of run 59
   :header-rows: 1

   * - Area
     - Cells
     - Rows
     - Density
   * - West band, 2.16 to 41.74 um
     - 2,807 um2
     - 5,669 um2
     - 49.5%
   * - East band, 205.66 to 245.16 um
     - 2,361 um2
     - 4,050 um2
     - 58.3%
   * - West strip
     - 1,038 um2
     - 2,062 um2
     - 50.4%
   * - East strip
     - 1,293 um2
     - 2,026 um2
     - 63.8%
   * - North strip
     - 1,313 um2
     - 2,624 um2
     - 50.0%

The east band holds the DMA master's logic at the ``dma_*`` pins, the
tracker's record registers and the ends of the migration buffers' read
buses, about 2,400 um2 of cells in run 59 and in trials AJ and AK, which
asks for 4,000 um2 of rows at 60%. Run 59 gives the band 4,050 um2 outside
the ECO region, so the band stands at the limit and the strip at the pins
above it. The band is therefore planned as follows:

- The ECO region keeps its place beside the write-back column, its 2,000
  um2 and its 40% density cap, and is shared with the band's logic
  (``ECO_REGION_SHARED = 1``). The spare pool is placed in it as before, in
  six columns, but without a group, so the detailed placer no longer keeps
  other cells out of the region. The band then has about 6,000 um2 of rows,
  and at least 60% of the region's rows stay free for a later revision.
- The write-back column is stacked without its 1 um steps and opens level
  with the row gap (``WRITE_BACK_SPACING = 0``, ``WRITE_BACK_ROW_GAP = 1``).
  The first three macros stand from y 2.16 to 86.32 um and the fourth from
  95.04 to 123.04 um, so the M2 and M4 tracks of the row gap run on into the
  band through 8.72 um instead of 2.24 um.
- The 2.8 um between the block and the column stays blocked where a data
  row faces it.

Trial AJ lays out this plan: the east band comes to 39.9% and the east
strip to 46.1%, with the ECO region at 21.2%. The compact takes it.

Hold and clocks
~~~~~~~~~~~~~~~

Hold and the clock tree follow the speed grade's flow. Hold is repaired on
global-route parasitics with the kit's delay cells and the input ports are
padded last, although the setup repair after the tree still mends the hold
misses that it finds with buffers. The repair on global-route parasitics
pads each endpoint up to a margin of 15 ps and no further. By default the
repair also padded endpoints that already met its margin, which in run 59
put 1,008 buffers on register paths that held by 20 ps or more
(``runs/compact_hold.rst``). The wider margin keeps the worst endpoints at
about run 59's hold. The post-route stage below adds a delay cell where the
routed layout still reads less than 5 ps. In run 69 the 2,543 hold buffers
come from the setup repair after the tree (79), the repair on global-route
parasitics (1,914), the input padding (537) and the post-route stage (13).
The tree is built and repaired to a 20 ps skew target. The hold-buffer
limit is set by class before the first routed run, from the speed grade's
run 26 (at 1.000 ns), and is not moved afterwards.

.. list-table:: Hold-buffer limits of the compact derivative
   :header-rows: 1

   * - Class
     - Speed grade, run 26
     - Limit
   * - Into macro pins
     - 594
     - 700
   * - Scan shift
     - 1,990
     - 1,200
   * - Port paths
     - 1,428
     - 1,500
   * - Register to register
     - 488
     - 600
   * - Total
     - 4,500
     - 4,000

The scan limit counts on a chain order that enters the tracker's gated
record registers without a hold miss at each leaf joint, which removes most
of the grade's 1,096 buffers there. Each chain therefore takes the leaves
behind one clock gate as one group, so that a shift crosses from one gate's
branch to another's only at the group's two ends.

Every pin of the clock tree, the macros' clock buffers and pins included,
stays within 100 ps of slew at SS, the slew of the tree's leaves in releases
1.0 and 1.2. Each SRAM clock pin has a BUFx6f of its own beside it, kept
from repair, fed through a second BUFx6f halfway along the run from a net
of the tree two buffer stages above the registers that share that net
(``MACRO_CLOCK_ADVANCE = 2``, which counts the repeater), as the SRAMs'
data inputs ask 50 ps of hold. Where the tree's repair adds a buffer on a
register branch, the lead is three stages. The clock report gives each
SRAM clock pin's arrival against the registers' mean at every corner. In
run 69 the SRAMs lead by 40.0 to 72.2 ps at SS, 26.4 to 54.9 ps at TT and
18.9 to 45.2 ps at FF, the two register-file clock pins of the parked queue
least, and the registers' skew is 30.3 ps at SS.

A spare-gate pool of release 1.0's kinds and count stands in an ECO region
of about 2,000 um2 beside the write-back macros, for later metal revisions.
The region is shared with the east band's logic, so the pool has no group
of its own.

Post-route stage
~~~~~~~~~~~~~~~~

After detailed routing the routed database is extracted and timed at SS,
TT and FF in the ``func`` and ``shift`` modes, one corner a session, with
the constraints of each mode as sign-off reads them. An ECO round on the
routed database then puts one delay cell (HB1xp67) at every endpoint whose
hold slack is under the post-route hold margin at any corner, routes the
changed nets again and times the result once more. Setup below 0 and slew,
capacitance and fanout misses are repaired in the same round. An endpoint
takes a delay cell only where it keeps at least 50 ps of setup slack at SS,
which covers the cell's own delay there (30 to 45 ps at 1 to 3 fF). The
final stage takes the ECO's database. At an output port the delay cell
goes in front of the port's buffer.

The post-route hold margin is 5 ps. The stage's extraction is not
sign-off's and gives the routed layout of run 59 6.6% more wire capacitance
(211.2 against 198.1 pF). The stage's sessions, given sign-off's own
parasitics, read sign-off's worst hold within 0.2 ps at each corner. With
its own parasitics the stage read hold up to 4.6 ps better at SS, 4.1 ps at
TT and 3.8 ps at FF, over the endpoints within 25 ps of a miss, with a
median under 0.6 ps at TT and FF. An endpoint that the stage reads at 5 ps
or more therefore meets hold at sign-off. Setup takes no margin, as the
stage read the worst setup slack 9.6 ps and 3.8 ps below sign-off at SS and
TT, and 3.1 ps above it at FF, where 292 ps remain.

While the timing after a round still misses at any corner in either mode,
the stage runs a further round on that round's database, up to three
rounds, and the final stage takes the last. On a copy of run 69's routed
database at a 1,011 ps clock and a 200 ps slew limit, one round left 8
setup endpoints and 24 slew misses and a second closed them
(``runs/compact_eco_checks.rst``). Run 69's own layout takes one round.

Wide-memory derivative
----------------------

The wide-memory derivative, ``tellin_cpe_wide``, is release 1.1 with one
256x256 data macro for each hot and victim way, laid out afresh in the
compact derivative's slot. Its function is that of ``tellin_cpe_metal`` in
every cycle, and release 1.1's testbench runs on it unchanged. The RTL is
release 1.1's except the data banks, whose own files replace
``cpe_data_banks.sv`` and the 256x128 wrapper in the derivative's copy of
the sources. Clocks, modes, budgets, port names and the slot are the
compact's, so either part takes the next chip's slot. The released levels,
the speed grade and the compact keep their RTL, scripts and settings.

Memories
~~~~~~~~

.. list-table:: Memories of the wide-memory derivative
   :header-rows: 1

   * - Memory
     - Released and compact
     - Wide
   * - Hot data
     - 8 x 256x128 (16.72 x 84 um), two a way
     - 4 x 256x256 (33.25 x 84 um), one a way
   * - Victim data
     - 4 x 256x128
     - 2 x 256x256
   * - Hot tags, victim tags
     - 256x64, 256x32
     - the same
   * - Parked descriptors, write-back buffer
     - 1 + 4 two-clock 64x64
     - the same
   * - Macros, macro area
     - 19, 19,078 um2
     - 13, 18,982 um2

The two halves of a released way already share their enable, write enable
and address, so a 256x256 takes the whole 256-bit record of a way in one
access, and the data banks' ports and timing stay as they are. The
derivative departs from requirement 3's memory list on purpose, as the
compact departs from requirement 7's outline. The released part, the
speed grade and the compact keep the list and the 19 macros. Read
literally, requirement 3 would count a 256x256 as an "other macro" at
1 mW. The derivative takes 6 mW for each, the requirements' 3 mW per
256x128 by bits, because a macro that reads a whole record cannot draw
less than the two halves that it replaces. The six data macros then take
the 36 mW that the requirements give the twelve, and the same 6 mW stands
in the IR analysis.

The two forms of the data banks are shown equal at their ports by a
testbench that drives both with the same random accesses and compares
them cycle by cycle (``make wide-banks-equivalence``), with a failing case
in which one form is changed.

Channel plan
~~~~~~~~~~~~

A 256x256 has all its 523 signal pins on its west edge, on M4 every third
track (0.144 um): ``rd_out`` on the lowest 36.8 um and ``wd_in``,
address and control on the upper 44 um. That is twice a 256x128's pin
density on one edge. The plan counts the column beside each pin edge
first, then each channel, the row gap and the bands, against the tracks
free after the router's adjustments (25% on M2 to M4, 10% on M5 and M6, 5%
on M7) and the reserved M7 tracks: 49.5 vertical tracks per um (M3 20.8,
M5 18.8, M7 9.9) and 50.5 horizontal (M2 20.8, M4 15.6, M6 14.1), of which
only M6's 14.1 run over the macros. ``make wide-channel-plan`` counts the
floorplan with its macros placed, before placement, and fails where a
region has fewer tracks than nets.

A net that leaves its pin other than straight west turns onto the vertical
layers beside the pin edge. A strip free of cells beside each pin edge
takes them. At 5.5 um the strip has 272 tracks for the 267 write and
control nets of an edge, too few once clock and scan nets pass, and the
trials left their last overflow on the strips' edge. The strip is 6.5 um
(322 tracks, 20% over the write part's nets).

.. list-table:: Channel plan of the wide-memory derivative
   :header-rows: 1

   * - Region
     - Width
     - Tracks
     - Nets
   * - Pin-edge strip, read part
     - 6.5 um
     - 322
     - 256
   * - Pin-edge strip, write part
     - 6.5 um
     - 322
     - 267
   * - Channel of a hot column, at any cut
     - 24.3 um
     - 1,203
     - 523
   * - Channel of the victim column, at any cut
     - 26.3 um
     - 1,302
     - 523
   * - Row gap and M6 over both rows
     - 6.74 um
     - 2,703
     - 1,280 (five record buses)

Floorplan
~~~~~~~~~

The data block has a column a way pair (hot ways 0 and 1, 2 and 3, the
victim ways), the south way under the north one, every pin edge facing
west. The south row is upright and the north row upside down, so that the
write pins of both rows face the row gap, where the write records run
along the block, and the read pins face the block's south and north edges.
Each column has its channel west of the strip. The channels are 21.5 um
for the hot columns and 23.5 um for the victim column, whose reads and
writes all cross it to and from the east band. The row gap is 6.74 um and
free of cells, with its rows cut so that no row runs far from a tap, and
the channels are kept free of cells for 6 um above and below it, where the
nets turn between the gap and the channels. The south row stands 2.16 um
above the core edge.

The west band holds the tag SRAMs on either side of the row gap and the
parked queue's register file at the south edge. The response register is
placed by plan beside the ``tcp_rsp_*`` pins, and the update buffer and
update register beside the ``tcp_upd_*`` pins, each in a region 11 um wide
along the core's west edge (y 87.5 to 178 um and 2.16 to 87.5 um). The
compact's run 69 left these registers strewn along the north band between
their ports and the north row, which kept it over. The response buffer is
placed freely beside its register: with it in the region, the region's
cells packed into its eastern part and overflowed its edge. The east band
holds the write-back column open level with the row gap and the ECO
region, which it shares with the band's logic.

The floorplan was chosen at global routing over trials A to AB
(``runs/wide_floorplan.rst``). Its best, trial AB, ended its routes with
0, 0, 1 and 0 tracks; the layout with the row gap's rows cut ended with
0, 0, 3 and 2, and with the clock settings below (run 103) ends with 0, 0,
1 and 1, so the goal of no overflow at every route is not met and stands
open. Band and strip densities are held to 60%, the
target density of global placement, as in the compact. Regions of
registers placed by plan count with their members.

Hold, clocks and repair
~~~~~~~~~~~~~~~~~~~~~~~

The derivative takes the compact's flow as built: hold repaired on
global-route parasitics up to a 15 ps margin and no further, the
post-route stage with its ECO to a 5 ps margin in up to three rounds, and
scan chains by clock gate. The hold-buffer limits by class were set before
the first routed run from the compact's limits, the macro class scaled by
the macro count (13 of 19), and are not moved afterwards.

Two clock settings depart from the compact's, both for hold. The layout of
run 101 held 1,774 port-class and 520 macro-class buffers, over both
limits: the update buffer's registers, which capture ``tcp_upd_data``
beside their pins, were clocked about 25 ps after the mean arrival that the
input budgets count from, so each of their 552 data inputs took two delay
cells, and the write-back register files were clocked after the registers
that write them.

- The update buffer's two clock gates take their clock one stage higher in
  the tree than the tree builder hangs them (``PORT_GATE_ADVANCE``), so
  that their registers are clocked near the mean arrival.
- The SRAMs' own clock buffers are fed from the net one buffer stage higher
  in the tree than the compact's (``MACRO_CLOCK_ADVANCE`` of 3 in place of
  2, counted as the compact's setting counts them).

With both, the layout for release 1.5 (run 103) holds 54 macro-class and
1,391 port-class buffers, and the register class takes the update
pipeline's extra hold repair (341 of 600).

.. list-table:: Hold-buffer limits of the wide-memory derivative
   :header-rows: 1

   * - Class
     - Compact limit
     - Wide limit
   * - Into macro pins
     - 700
     - 480
   * - Scan shift
     - 1,200
     - 1,200
   * - Port paths
     - 1,500
     - 1,500
   * - Register to register
     - 600
     - 600
   * - Total
     - 4,000
     - 3,780

The spare pool stands in the ECO region shared with the east band's logic,
without a group; the metal revision's spare finder finds it by name and
region (``make wide-spares-dry-run``).

Supply grid
~~~~~~~~~~~

Five M9 straps of each net cross a 256x256. The compact keeps one supply
stack in four along each strap over its wide macros, because each stack
takes an M6 track, the one horizontal layer over the macros. The wide was
tried with one stack in two, which feeds every pin strip from within about
7 um, and the stacks then left the last overflow on M6 over the macros'
pin side. It keeps one in four, as the compact, and the drop at each macro
is reported from the sign-off run (``make wide-ir-macros``).

Power
~~~~~

Power on the sustained workload is held to 105 mW. The kit's macro views
are placeholders: every size draws 1.345 pJ on each clock edge at each
clock pin whatever its enable (2.42 mW at 900 MHz), 0.013 pJ per written
bit and 0.13 mW of leakage, so six macros fewer save about 15 mW by the
views alone, and a real 256x256, which reads about twice a 256x128's array
energy, would save less. The figures are the views' estimate.

.. list-table:: Power by part on the sustained workload (runs 69 and 101)
   :header-rows: 1

   * - Part
     - Compact
     - Wide
   * - Macro clock
     - 58.11 mW
     - 43.58 mW
   * - Macro pins
     - 0.20 mW
     - 0.16 mW
   * - Leakage
     - 2.57 mW
     - 1.78 mW
   * - Macro adder (6 mW a 256x256, 3 mW a 256x128, 1 mW each other)
     - 43.00 mW
     - 43.00 mW
   * - Clock tree
     - 3.89 mW
     - 3.16 mW
   * - Other cells
     - 7.78 mW
     - 7.63 mW
   * - Total
     - 115.55 mW
     - 99.32 mW

Drop-in rules
~~~~~~~~~~~~~

The wide takes the compact's slot on the same terms: the die, the pins
with their layers, shapes, places and order, the reserved M7 tracks and
the M9 straps are the compact's, and the pin check holds the wide's layout
to the compact's committed abstract, the north pins to their x as well.
The clocks, port budgets, modes and scan pins are the released ones. The
clock's latency to the registers and the timing of every port are the
wide's own, and its Liberty models carry them.

Reference aging
---------------

While CONTROL[0] is set and AGING_INTERVAL is not zero, every AGING_INTERVAL
cycles the reference bits of one set are cleared, the set index advancing by
one each time. A reference bit set by the pipeline in the same cycle wins.

Tag initialization
------------------

After the core reset the pipeline writes zero into all 256 words of both tag
SRAMs, one set a cycle, with both request readies low. Of the flags only the
clock hands and victim pointers are reset, to 0. Reference and dirty bits need
no reset, because they are written whenever a way becomes valid.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Reaches
   * - ``clk``
     - port ``clk``
     - 1.111 ns
     - everything but the register interface
   * - ``clk_reg``
     - output of the divider's clock gate, opened by ``clk_reg_en`` in every
       other cycle (generated clock, edges 1 2 5 of ``clk``)
     - 2.222 ns
     - the AXI4-Lite side of ``cpe_csr`` and the ``csr_*`` ports
   * - ``clk_shift``
     - port ``clk``, shift mode only
     - 10 ns
     - every flip-flop

The periods of the speed grade are given in Speed grade.

``clk_reg`` shares the root of ``clk``, so paths between them are timed as
synchronous. ``clk_reg_en`` is timed on ``clk`` at the divider's clock gate.
The phase of ``clk_reg`` comes from the chip's clock controller through
``clk_reg_en``, which the chip's register bus master also uses, and the block
keeps no phase flip-flop. The inputs that do not land in a flip-flop are
``clk_reg_en``, ``scan_en``, ``test_mode``, the two resets (into their
synchronizers) and ``scan_in``.

Resets are synchronized by ``cpe_reset_sync`` (two flip-flops on the clock of
their domain, the pin sampled as data) and used synchronously, because no
ASAP7 scan flip-flop has an asynchronous reset. The chip reset (both resets
at once) is formed in each domain from both synchronized resets, and clears
the configuration registers and the DMA bookkeeping. The chip reset is also
the reset of the host side of the DMA port, so no response of a transfer
issued before it can arrive after it. Minimum lengths and the power-up order
are in the interface document.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``clk``, ``clk_reg``
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - ``clk_shift``
     - ``scan_en`` = 1, ``test_mode`` = 1

Every register bank with an enable is placed behind a ``cpe_clock_gate``
whose test enable is ``scan_en``. The divider's clock gate takes
``test_mode`` as its test enable, so ``clk_reg`` runs as ``clk`` in both test
modes.

The SRAM clock pins join the register tree after it is built, one buffer
stage above the registers' leaves, so that the macros are clocked near the
registers' earliest arrival. The macros ask 50 ps of hold at their inputs at
every corner, and their write paths have setup to spare. Registers and clock
gates are LVT cells. SLVT serves only logic on slow paths.

Full scan has 16 chains of about 1,000 flip-flops, stitched by placement
after the first global placement and regrouped by clock leaf after the tree
is built. No chain ends on the first stage of a
synchronizer.

Floorplan
---------

The outline is a rectangle of about 1.5 to 1 at 50% starting utilization,
counted as standard cells and macros over the core. The plan's estimate is
8,400 um2 of cells (17,000 flip-flops at 0.36 um2 and 27,000 gates at 0.08
um2) and 19,080 um2 of macros, which gives a core of about 55,000 um2, near
287 x 191 um. The outline is fixed at RTL freeze from the synthesized area.

.. list-table:: Macros
   :header-rows: 1

   * - Function
     - Macro
     - Count
     - Size (um)
   * - Hot data
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
   * - Victim data
     - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
   * - Hot tags
     - ``fakeram_256x64``
     - 1
     - 16.72 x 42.0
   * - Victim tags
     - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.0
   * - Parked descriptors
     - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.0
   * - Write-back buffer
     - ``fakeregfile_64x64``
     - 4
     - 8.36 x 28.0

Every macro has its pins on one vertical edge on M4, with obstructions over
M1 to M4. The macro views are typical only, so all figures that rest on
them are estimates, and they take a 10% derate. Both clocks of the register
file macros are tied to ``clk``.

- The 12 data macros form one block in the middle, in two rows of three way
  pairs. A pair is the low half of one way (mirrored, pins east) and its high
  half (unrotated, pins west), facing each other across a 15 um channel that
  holds the read gating and write taps of that way. The read gather ORs hot
  ways 0 and 1, hot ways 2 and 3 and the two victim ways first, so each of
  these pairs of ways shares a column: the south row holds hot ways 0 and 2
  and victim way 0, the north row hot ways 1 and 3 and victim way 1. Each
  column then sends one 256-bit result along the rows instead of the read data
  of two ways.
- The read pins of a data macro lie in its lowest 37 um. The south row stands
  4.32 um above the south core edge, so that a channel with M2 and M4 runs
  under its read pins, and the rows are 4.56 um apart.
- West band (about 68 um): port registers, request pipeline, tag SRAMs, line
  flags, tracker match and the parked-queue macro. The response buffer sits
  at mid-height at the macro block's west edge.
- East band (about 68 um): DMA master, tracker record buffers beside the AXI
  read data register, write-back macros, the migration buffers and the write
  bus source, and the ECO region.
- North strip: clock root, divider and reset synchronizers. ``cpe_csr`` is
  placed in the north of the east band under the ``csr_*`` pins.
- Pins: ``tcp_*`` (646) on the west edge on M4 and M6, ``dma_*`` (738) on the
  east edge on M4 and M6, registers, clock, reset, test and scan (144) on the
  north edge on M5, each spread over its edge.
- ECO region: about 2,000 um2 beside the write-back macros, kept at or below
  40% density, with a pool of spare gates.

Signals use M1 to M7 and power uses M8 and M9, tied down to the M1 and M2
rails and the macros' M4 pins by via stacks. Every M4 pin strip of every
macro has a stack of its own net. Over the wide macros the stacks under each
M9 strap are thinned to one in four, staggered from strap to strap so that
each strip keeps at least one. The register files and the 256x32 macro are
narrower than two M9 strap pitches, so one strap of a net crosses them and a
thin strip fed at one point would drop about 18 mV along its own length.
Each of their pin strips carries an M8 strap of its net right above it, tied
down every 0.96 um by single-cut V4 to V7 stacks on free M7 tracks and joined
to the M9 straps it crosses by rows of V8 cuts, each row with its M9 pads
inside the M9 strap's ends. The M8 mesh is cut back around these six macros.
Every M8 and M9 edge is at least the kit's 40 nm feature length, and every
M8 and M9 gap, corner to corner too, at least the kit's spacing for the
lengths of its two edges.
The kit's single-cut vias have an M7 pad one track wide, so no power shape
reaches a reserved track. One M7 track in three is kept
free over the whole outline for the chip's packet bus, by M7 routing
blockages and with no power via on those tracks. Over the macros only M5 to
M7 carry signals, so the record buses run east and west on M6 and north and
south on M5 and the free two thirds of M7. Static IR drop is at most 3% per
rail, fed at the block's M9 pins, and the grid is designed for 2%.

Timing budgets
--------------

At the slow corner the period of 1.111 ns less 33 ps of uncertainty leaves
1,078 ps. Scan multiplexers, clock gates and 5% OCV are included in each
estimate.
The budgets of the speed grade at 1.000 ns are given in Speed grade.

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate
   * - Macro read and gather (240 ps clock to output with derate, 150 um of
       bus, three gate levels, setup)
     - 550 ps
   * - Tracker match (handle fanned out to 32 comparators, 20-bit compare,
       OR and park gating)
     - 400 ps
   * - Tag compare (SRAM read, 12-bit compare, one-hot way)
     - 450 ps
   * - Window choice of way (flags of one set through a 256:1 multiplexer,
       registered, then the choice)
     - 500 ps
   * - TCP port paths: 1,111 - 445 - 33
     - 633 ps available
   * - DMA port paths: 1,111 - 555 - 33
     - 523 ps available
   * - Register port paths: 2,222 - 1,000 - 33
     - 1,189 ps available

Size
----

The tracker's record buffers are the main sizing term, at about 560 cells an
entry. The entry count is set after the first synthesis, within 8 to 32, to
come nearest 50,000 cells (buffers and ties aside). Each entry carries a
fetch in flight, so N entries give about N fetches per host round trip.

RTL freeze
----------

The RTL is frozen at commit 24775ae, the last commit that changed ``rtl/``.
From here on an RTL change needs a reason from a report, a review or a failing
test, written in its commit message. The frozen design has 16 tracker entries.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells after synthesis (buffers and ties aside)
     - 50,487 (50,681 with 194 buffers and ties)
   * - Synthesized standard-cell area
     - 8,099 um2
   * - Macro area (19 macros)
     - 19,078 um2
   * - Core at 50% starting utilization, 1.5 to 1
     - 54,355 um2, about 285.5 x 190.4 um
   * - Core as fixed (the plan's, 49.6%)
     - 287.00 x 191.00 um, 54,817 um2
   * - Die, with 2.16 um to the core on each side
     - 291.32 x 195.32 um, 56,901 um2

The core keeps the plan's 287 x 191 um, which is within 1% of the figure from
the synthesized area. Placement, the clock tree and repair take utilization
to about 55% in the final layout.
