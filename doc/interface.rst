Tellin-CPE interface
====================

Tellin-CPE serves 256-bit connection records, keyed by a 20-bit handle, to the
TCP receive and transmit engines of its NIC port. It holds 1,024 records in a
4-way hot tier and 512 in a 2-way victim tier, and pages every other record to
and from a table in host memory over an AXI4 master. This document specifies
the behaviour at the ports and registers, fully enough to verify the block
from it. The structure of the block is described in Tellin-CPE
specification.

The document covers three levels of the block. ``tellin_cpe`` is the frozen
design, and ``tellin_cpe_eco`` adds the late change, which answers a miss
from a record still waiting for its write to host memory. Both form release
1.0. ``tellin_cpe_metal`` is the metal revision of ``tellin_cpe_eco``
(release 1.1), which adds two status bits and a revision field to the
registers. Ports and formats are the same in all three. Where the behaviour
differs, the rule names the level (see Misses against a held write-back,
Request handshakes and Registers). The speed grade ``tellin_cpe_1ghz`` is
release 1.1 with a faster clock (see Speed grade). The compact derivative
``tellin_cpe_compact`` is release 1.1 in a smaller outline (see Compact
derivative), and the wide-memory derivative ``tellin_cpe_wide`` is release
1.1 with one data macro a way in that outline (see Wide-memory derivative).

Ports
-----

Ports are registered at the block boundary. Data and handshake inputs land
in a flip-flop, outputs leave one, and each ready is a flip-flop output. The
exceptions are ``clk_reg_en``, which goes straight to the register clock gate,
the two resets, which go to their synchronizers, and the test inputs
``scan_en``, ``test_mode`` and ``scan_in``.

.. list-table:: Clock, reset and test (north edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 900 MHz (1.111 ns), 1 GHz in the speed grade (see Speed
       grade). Shift clock (100 MHz) in scan mode.
   * - ``clk_reg_en``
     - in
     - 1
     - High in every other ``clk`` cycle. Opens the register clock gate, so
       ``clk_reg`` rises on the ``clk`` edges that end a cycle in which it
       is high.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to the block.
   * - ``csr_rst_n``
     - in
     - 1
     - Register interface reset, active low, asynchronous to the block.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held low in functional operation.
   * - ``test_mode``
     - in
     - 1
     - Test mode: clock gates open, register clock equal to ``clk``, resets
       taken from the ports. Held low in functional operation.
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs. Low until the chains are stitched.

.. list-table:: TCP engine ports, clock ``clk`` (west edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``tcp_lkp_valid``, ``tcp_lkp_ready``
     - in, out
     - 1, 1
     - Lookup request handshake.
   * - ``tcp_lkp_data``
     - in
     - 64
     - Lookup request (format below).
   * - ``tcp_rsp_valid``, ``tcp_rsp_ready``
     - out, in
     - 1, 1
     - Record response handshake.
   * - ``tcp_rsp_data``
     - out
     - 288
     - Record response (format below).
   * - ``tcp_upd_valid``, ``tcp_upd_ready``
     - in, out
     - 1, 1
     - Record update handshake.
   * - ``tcp_upd_data``
     - in
     - 288
     - Record update (format below).

.. list-table:: Host DMA, AXI4 master, clock ``clk`` (east edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``dma_awvalid``, ``dma_awready``
     - out, in
     - 1, 1
     - Write address handshake.
   * - ``dma_awid``
     - out
     - 6
     - Always 0.
   * - ``dma_awaddr``
     - out
     - 64
     - Table base + handle x 32.
   * - ``dma_awlen``, ``dma_awsize``, ``dma_awburst``
     - out
     - 8, 3, 2
     - Constant 0 (one beat), 5 (32 bytes), 1 (INCR).
   * - ``dma_wvalid``, ``dma_wready``
     - out, in
     - 1, 1
     - Write data handshake.
   * - ``dma_wdata``
     - out
     - 256
     - Record.
   * - ``dma_wstrb``, ``dma_wlast``
     - out
     - 32, 1
     - Constant all ones and 1.
   * - ``dma_bvalid``, ``dma_bready``
     - in, out
     - 1, 1
     - Write response handshake.
   * - ``dma_bid``, ``dma_bresp``
     - in
     - 6, 2
     - Write response ID (ignored) and status.
   * - ``dma_arvalid``, ``dma_arready``
     - out, in
     - 1, 1
     - Read address handshake.
   * - ``dma_arid``
     - out
     - 6
     - Tracker entry index of the fetch.
   * - ``dma_araddr``
     - out
     - 64
     - Table base + handle x 32.
   * - ``dma_arlen``, ``dma_arsize``, ``dma_arburst``
     - out
     - 8, 3, 2
     - Constant 0, 5 and 1.
   * - ``dma_rvalid``, ``dma_rready``
     - in, out
     - 1, 1
     - Read data handshake.
   * - ``dma_rid``, ``dma_rdata``, ``dma_rresp``, ``dma_rlast``
     - in
     - 6, 256, 2, 1
     - Read data. ``dma_rlast`` is ignored, because every read is one beat.

.. list-table:: Registers, AXI4-Lite slave, clock ``clk_reg`` (north edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``csr_awvalid``, ``csr_awready``, ``csr_awaddr``
     - in, out, in
     - 1, 1, 12
     - Write address.
   * - ``csr_wvalid``, ``csr_wready``, ``csr_wdata``, ``csr_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - Write data.
   * - ``csr_bvalid``, ``csr_bready``, ``csr_bresp``
     - out, in, out
     - 1, 1, 2
     - Write response, always OKAY.
   * - ``csr_arvalid``, ``csr_arready``, ``csr_araddr``
     - in, out, in
     - 1, 1, 12
     - Read address.
   * - ``csr_rvalid``, ``csr_rready``, ``csr_rdata``, ``csr_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - Read data, always OKAY.

The AXI4-Lite protection signals are not implemented. The chip's register bus
master must be clocked by ``clk`` gated with the same ``clk_reg_en``, so that
both sides see the same ``clk_reg`` edges.

Formats
-------

.. list-table:: Lookup request ``tcp_lkp_data``
   :header-rows: 1

   * - Bits
     - Field
   * - [19:0]
     - Handle. Set index is [7:0], tag is [19:8].
   * - [43:20]
     - Request tag. Returned unchanged in the response. Tags need not be
       unique.
   * - [63:44]
     - Reserved. Ignored.

.. list-table:: Record update ``tcp_upd_data``
   :header-rows: 1

   * - Bits
     - Field
   * - [255:0]
     - Record. An update replaces the whole record.
   * - [275:256]
     - Handle.
   * - [287:276]
     - Reserved. Ignored.

.. list-table:: Record response ``tcp_rsp_data``
   :header-rows: 1

   * - Bits
     - Field
   * - [255:0]
     - Record. Zero when the error bit is set.
   * - [279:256]
     - Request tag of the lookup.
   * - [281:280]
     - Source: 0 hot tier, 1 victim tier, 2 replayed after a migration. For
       information only, because it depends on replacement.
   * - [286:282]
     - Zero.
   * - [287]
     - Error: the record could not be read from host memory.

The block does not define the record's fields. In host memory, the record of
handle H is the 32-byte word at table base + H x 32, record bit 0 being bit 0
of the AXI data beat.

Request handshakes
------------------

A request is accepted in the cycle in which its valid and ready are both high.
Ready does not depend on valid in the same cycle. Each accepted lookup gets
exactly one response. Updates get no response. Once ``tcp_rsp_valid`` is high,
it and ``tcp_rsp_data`` hold until the response handshake.

In ``tellin_cpe_metal``, with ``tcp_rsp_ready``, ``dma_arready``,
``dma_awready`` and ``dma_wready`` high and the host answering every read and
write within 60 cycles, each accepted lookup is answered within 2,000 cycles
of its handshake, however many misses are accepted after it. In ``tellin_cpe``
and ``tellin_cpe_eco`` a miss can wait for as long as later misses keep
arriving.

Hit latency is counted from the request handshake edge to the response
handshake edge. A hot or victim hit with no request ahead of it, and with
``tcp_rsp_ready`` high, is answered in 5 cycles.

The sustained hit workload is one lookup and one update every two cycles, to
handles resident in the hot tier, with ``tcp_rsp_ready`` high. The lookup and
the update of a pair may name one handle or two. Under this workload both
readies stay high and each lookup is answered in 5 cycles, whichever cycle
the two streams start on.

A port's ready is low while its input buffer is full. This happens only while
issue is held, which is the case in these conditions:

- during a migration window and the cycles it waits for,
- while the update register is in use (update port only),
- while the response buffer, the parked queue or the tracker is short of
  room,
- during reset.

Requests are issued in acceptance order across both ports, so an update can
wait behind a lookup that waits for room in the response buffer. The
response ready must therefore not wait for an update to be accepted.

Order
-----

These rules are the block's contract. Where two requests meet and no rule
below orders them, the order is free.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Lookup of H after an update of H (later cycle)
     - The lookup returns the latest update of H accepted before it.
   * - Lookup of H and update of H accepted in the same cycle
     - The lookup is ordered first. It returns the record without that update.
   * - Lookup of H and update of H in consecutive cycles, either order
     - Port order. The lookup sees the updates accepted before it and none
       accepted after it.
   * - Several lookups of H
     - Responses leave in acceptance order.
   * - Lookups of different handles
     - Response order is free.
   * - Lookup of H while H is being fetched, demoted, promoted or written back
     - The lookup returns the latest accepted update of H, or the host record
       if H was never updated.
   * - Update of H while H is in flight in any of those moves
     - The update is never lost. Lookups accepted after it see it.
   * - Two misses in one set, a miss against a write-back entry, replay
       against new traffic
     - Covered by the rules above. Timing between them is free.
   * - Write-backs of one handle
     - Issued in eviction order on one AXI ID, so the host completes them in
       that order and keeps the newest record.
   * - Miss of H while a write-back of H is outstanding
     - A read of H for the miss is issued only after the write response of
       the youngest write-back of H. ``tellin_cpe`` always issues it.
       ``tellin_cpe_eco`` can instead answer the lookup from that write-back
       with no read. See Misses against a held write-back.

A lookup returns, for its handle H, the record given by the latest update of H
accepted before it (by the rules above), or the host memory record of H read
by the engine if no update of H was accepted since the block left reset. The
host record is read when H is first needed and again on each later miss of
H.
Because the engine writes a dirty record back before it can miss on it again,
host memory then holds the newest record. In ``tellin_cpe_eco`` a miss that
meets a held write-back of H can take that write-back's record instead of
reading host memory (see Misses against a held write-back).

Misses against a held write-back
--------------------------------

A write-back of H is held from the migration that evicts the dirty record of
H until its write response (B handshake) is taken. Its write is the same in
both levels: one AW and one W of H on AWID 0, in eviction order with the
other write-backs, and one B. A lookup of H that misses both tiers while a
write-back of H is held is handled as follows. The held record is that of the
youngest held write-back of H, which is the newest record of H.

.. list-table::
   :header-rows: 1

   * - Case
     - ``tellin_cpe``
     - ``tellin_cpe_eco``
   * - Lookup of H, a write-back of H held
     - AR of H after the B of the youngest held write-back of H. The lookup
       gets the record read.
     - One of two outcomes. Either no AR of H is issued for this miss and the
       lookup gets the held record, or the B of the youngest held write-back
       of H is taken first, one AR of H follows and the lookup gets the
       record read. Which one is free, except that there is no AR when that B
       is taken after the lookup's response handshake. After an OKAY response
       both give the same record, because host memory then holds it.
   * - The same, with no other request, replay or migration in flight and
       ``tcp_rsp_ready`` and ``dma_arready`` high. The B of the youngest held
       write-back of H is taken b cycles after the lookup handshake, and L is
       the number of cycles from the AR handshake to the R handshake.
     - For b of 10 or more, the response handshake is at least max(b + 18,
       30) + L cycles after the lookup handshake, and at most
       ``TRACKER_ENTRIES`` - 1 cycles later than that. For b of 9 or less, it
       is 27 + L cycles after.
     - For b of 8 or more, no AR, and the response handshake is 24 cycles
       after the lookup handshake. For b of 7 or less, an AR, and the
       response handshake is 27 + L cycles after.
   * - Response fields
     - Source 2. Error bit as the read response gives it.
     - Source 2. Error bit clear without an AR, otherwise as the read
       response gives it.
   * - ``dma_rready``
     - High.
     - Low in exactly one cycle for each such miss answered without an AR,
       and never in two cycles in a row. In the quiet case with b of 8 or
       more, it is low from 11 to 12 cycles after the lookup handshake. An R
       beat presented in that cycle is taken in a later one.
   * - Counters
     - MISSES, WRITEBACKS and FETCHES count one each.
     - MISSES and WRITEBACKS count one each. FETCHES counts one if an AR was
       issued, otherwise none.
   * - B of the youngest held write-back of H with an error response
     - DMA_WRITE_ERRORS counts one. The lookup gets what the host returns
       for H, which is undefined.
     - DMA_WRITE_ERRORS counts one. Without an AR the lookup gets the held
       record with the error bit clear. With an AR, which follows the B, it
       gets what the host returns for H. Host memory of H stays undefined,
       and a later miss of H after its copy has left the block reads it.
   * - Two write-backs of H held
     - AR after the B of the younger one.
     - The held record is that of the younger one, and an AR can follow only
       its B. Both writes reach the host in eviction order.
   * - More lookups of H, in the next cycles or later, before the first is
       answered
     - All are answered in acceptance order with the record read. One AR.
     - All are answered in acceptance order with the record that the first
       gets. At most one AR.
   * - Lookup and update of H in the same cycle
     - The lookup is ordered first and gets the record read. Later lookups
       see the update.
     - The lookup is ordered first and gets the record given by the first
       row. Later lookups see the update. At most one AR.
   * - Lookup of H, update of H in the next cycle
     - As in the same cycle.
     - As in the same cycle.
   * - Update of H, lookup of H in the next cycle
     - The update replaces the whole record and the lookup gets it. No AR.
       The held write still reaches the host, and the update follows in a
       later write-back.
     - As in ``tellin_cpe``.
   * - Lookups of different handles, each with a held write-back, in the
       same or consecutive cycles
     - Each lookup gets the record read for its own handle. Response order
       is free.
     - Each lookup gets the record of its own handle by the first row.
       Response order is free.
   * - Write-backs while a lookup is answered from a held write-back
     - Not applicable.
     - An AW and W can be issued one cycle later than otherwise. The order
       and data of all writes are unchanged.

A lookup of H accepted after the B of every write-back of H, or in the cycle
of the last B, is a plain miss in both levels and reads H.

Errors
------

A host read that returns SLVERR or DECERR ends its fetch with an error. With
``tcp_rsp_ready`` high and no update of H accepted ahead of it since the
fetch's first request, every lookup of H accepted from that request up to the
failed read's R handshake is answered with the error bit set, source 2 and a
zero record. A lookup still waiting at issue when the read fails may instead
read H again. A lookup behind such an update returns the update's record. The
engine keeps the failed entry until its waiting lookups are answered and its
slot is released, so a lookup of H accepted up to 200 cycles after the failed
read's R handshake (with ``tcp_rsp_ready`` high and STEAL_THRESHOLD at most
16) can also be answered with the error. A lookup of H accepted later, or
after an update of H, reads host memory again or returns that update. The
counter ``DMA_READ_ERRORS`` counts each failed read.

A write response other than OKAY frees its write-back entry as OKAY does, and
counts in ``DMA_WRITE_ERRORS``. The record in host memory is then undefined.

Host memory accesses
--------------------

Each read and write is one 32-byte beat at table base + handle x 32. Reads
carry the tracker entry as ARID, so at most ``TRACKER_ENTRIES`` reads are
outstanding, each ID at most once. Writes all carry AWID 0. AW and W of one
write may be issued in either order or together. The host may answer reads
out of order across IDs and with any latency. ``dma_bready`` is high whenever
the block is out of chip reset. So is ``dma_rready``, except that in
``tellin_cpe_eco`` it is low for one cycle for each miss answered from a held
write-back (see Misses against a held write-back).

Registers
---------

Registers are 32 bits wide at 4-byte aligned offsets of the 12-bit address.
Writes take effect per byte lane by ``csr_wstrb``. Reads of undefined offsets
return 0, and writes to them or to read-only registers are ignored. Bits
outside a register's fields read 0 and ignore writes. All
responses are OKAY. One write and one read can be in progress at once. A write
is answered once both its address and data are accepted, and a read once its
address is accepted. Response latency is free.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - CONTROL
     - RW
     - 0x1
     - [0] aging enable.
   * - 0x004
     - STATUS
     - RO
     -
     - [0] initialized (tags cleared after the core reset), [1] DMA idle (no
       AR, AW or W offered and not taken, and no read or write unanswered),
       [2] write-back buffer full (all
       64 entries in use), [3] tracker full (live count at the tracker
       entries). Bits [3:2] read 0 in ``tellin_cpe`` and ``tellin_cpe_eco``.
   * - 0x008
     - TABLE_BASE_LO
     - RW
     - 0x0
     - Table base bits [31:5]. Bits [4:0] read as 0.
   * - 0x00C
     - TABLE_BASE_HI
     - RW
     - 0x0
     - Table base bits [63:32].
   * - 0x010
     - STEAL_THRESHOLD
     - RW
     - 0x10
     - [7:0] cycles a migration waits for idle issue slots before it holds
       the ports.
   * - 0x014
     - AGING_INTERVAL
     - RW
     - 0x400
     - [15:0] cycles between aging steps. Zero stops aging.
   * - 0x018
     - PARAMETERS
     - RO
     -
     - [7:0] tracker entries, [15:8] parked descriptors (64), [23:16]
       write-back entries (64), [31:24] revision: 0x00 for release 1.0
       (``tellin_cpe`` and ``tellin_cpe_eco``), 0x01 for release 1.1
       (``tellin_cpe_metal``).
   * - 0x01C
     - OCCUPANCY
     - RO
     -
     - [7:0] live tracker entries, [15:8] parked descriptors in use, [23:16]
       write-back entries in use.
   * - 0x040
     - LOOKUPS
     - RO
     - 0
     - Lookups accepted.
   * - 0x044
     - UPDATES
     - RO
     - 0
     - Updates accepted.
   * - 0x048
     - HOT_HITS
     - RO
     - 0
     - Requests that hit the hot tier at their first issue.
   * - 0x04C
     - VICTIM_HITS
     - RO
     - 0
     - Requests that hit the victim tier at their first issue.
   * - 0x050
     - MISSES
     - RO
     - 0
     - Requests that missed both tiers and took a tracker entry.
   * - 0x054
     - PARKED
     - RO
     - 0
     - Lookups and updates that matched a live tracker entry (or the double
       miss ahead of them) and parked on it. Requests parked on their own new
       entry at a double miss are not counted.
   * - 0x058
     - FETCHES
     - RO
     - 0
     - Read responses taken (R handshakes), errors included.
   * - 0x05C
     - WRITEBACKS
     - RO
     - 0
     - Write responses taken (B handshakes), errors included.
   * - 0x060
     - DMA_READ_ERRORS
     - RO
     - 0
     - Host reads with an error response.
   * - 0x064
     - DMA_WRITE_ERRORS
     - RO
     - 0
     - Host writes with an error response.

A read returns each register as it stands at the ``clk_reg`` edge that
loads the read data, the first edge after the one that accepts the address.
The status, occupancy and counter values come from the ``clk`` domain, whose
edges include every ``clk_reg`` edge. They are taken as the core registers
held them in the ``clk`` cycle that ends at that edge, so a change made by the
same edge is seen only by a later read. LOOKUPS and UPDATES move one ``clk``
cycle after the request handshake, the other counters two ``clk`` cycles
after their event. A write takes effect at the ``clk_reg`` edge that raises
``csr_bvalid``, and a read loaded at that edge returns the old value.

STATUS[2] is 1 exactly when OCCUPANCY[23:16] reads 64, and STATUS[3] exactly
when OCCUPANCY[7:0] reads the tracker entries of PARAMETERS[7:0], at the same
edge. Both follow the occupancy counts, which are the counts that hold back
new misses. The write-back count changes at the edge that takes or frees an
entry. The tracker's live count follows its entries one ``clk`` cycle later,
so STATUS[3] rises one cycle after the last free entry is taken and falls one
cycle after an entry is freed. Neither bit has a reset of its own. The core
reset empties the write-back buffer and the tracker, so both bits read 0 from
3 ``clk`` cycles after ``rst_n`` falls (the synchronizer's delay) until an
entry is taken again. ``csr_rst_n`` alone does not change them. Software reads
each field of PARAMETERS and OCCUPANCY by its mask, because bits that read 0
in one release can carry a field in a later one.

Counters wrap at 2^32 and are cleared by the core reset. The configuration
registers (CONTROL, TABLE_BASE, STEAL_THRESHOLD, AGING_INTERVAL) are cleared
only by the chip reset, both resets at once. Software must change the table
base only while no fetch or write-back is outstanding (STATUS[1] high and no
traffic). Otherwise a transfer uses the base of the cycle in which its
address is formed, held until its handshake. The tiers keep their records
across a change, and dirty ones are written back at the new base. A core
reset drops them.

Resets
------

Both resets are active low and asynchronous at the pins. Each is synchronized
to the clock of its domain with two flip-flops and acts synchronously. In
test mode both are taken straight from the pins.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Keeps
   * - ``rst_n`` alone
     - 8 ``clk`` cycles
     - Request pipeline, response buffer, tags (cleared over 256 cycles after
       release), flags, tracker, parked queue, write-back buffer, counters
     - Configuration, and the DMA master's channel bookkeeping
   * - ``csr_rst_n`` alone
     - 8 ``clk_reg`` cycles
     - AXI4-Lite interface state
     - Configuration that the core reads, counters, all core state
   * - both together (chip reset)
     - 8 ``clk_reg`` cycles, overlapping
     - Everything
     -

The readies fall within 3 cycles after ``rst_n`` falls, the synchronizer's
delay. During ``rst_n`` and until the tags are cleared and the DMA master is
idle, ``tcp_lkp_ready`` and ``tcp_upd_ready`` are low and ``tcp_rsp_valid`` is
low. Requests accepted in the 3 cycles after ``rst_n`` falls, and responses
not yet delivered, are lost. After ``rst_n`` is released, the first request is
accepted no later than 300 cycles after the release or after the last
outstanding host response, whichever is later.

With ``rst_n`` alone, the DMA master issues no new AR or AW. A transfer whose
valid was already high is held until its handshake. A write whose AW or W
handshake has happened is completed: its missing AW or W is still sent, with
the address and data that it was issued with. AW is at most one write ahead of
W. ``dma_rready`` and ``dma_bready`` stay high, and each R and B for a
transfer issued before the reset is taken and dropped. None of them reaches a
record, a tag or the tracker. Those taken from the second clk edge after
``rst_n`` rises count in FETCHES, WRITEBACKS and the error counters, and one
taken at the first does not. In ``tellin_cpe_eco`` a miss that was being
answered from a held write-back as the reset took effect can still hold
``dma_rready`` low for one cycle within the first 3 cycles after ``rst_n``
falls.

The ``csr_*`` readies and valids fall within 3 ``clk_reg`` cycles after
``csr_rst_n`` falls, through the synchronizer, and stay low until it is
released. In a chip reset the DMA valids fall within 3 ``clk_reg`` cycles
after the later of the two resets falls. A register transfer in progress at
the reset is dropped. An access presented in the first
``clk_reg`` cycle after the release waits until the synchronized reset is
released and then completes normally.

The chip reset also resets the host side of the DMA port, and the host must
drop all transfers outstanding at it. The two resets must overlap by at least
the chip reset time, or not at all.

At power-up, ``clk`` runs and ``clk_reg_en`` toggles while both resets are
held low together for the chip reset time. They may then be released in
either order.

Speed grade
-----------

The speed grade, ``tellin_cpe_1ghz``, has the behaviour of
``tellin_cpe_metal`` at every port in every cycle, with a faster core clock.
Its ports and pins are those of release 1.1, in the same places and order on
the same edges, and its formats, order rules, registers and resets are as
specified above for ``tellin_cpe_metal``. PARAMETERS[31:24] reads 0x01, as in
release 1.1. Every latency, length and interval given in ``clk`` or
``clk_reg`` cycles holds in the same number of cycles at the grade's clocks.

.. list-table:: Clocks of the speed grade
   :header-rows: 1

   * - Clock
     - Period
     - Function
   * - ``clk``
     - 1.000 ns (1 GHz)
     - Core clock on port ``clk``.
   * - ``clk_reg``
     - 2.000 ns (500 MHz)
     - Register bus clock, opened by ``clk_reg_en`` in every other ``clk``
       cycle as in release 1.1. The chip's register bus master runs at 500
       MHz from the same enable.
   * - ``clk_shift``
     - 10 ns (100 MHz)
     - Scan shift clock on port ``clk``, unchanged.

Compact derivative
------------------

The compact derivative, ``tellin_cpe_compact``, has the behaviour of
``tellin_cpe_metal`` at every port in every cycle. It is built from release
1.1's RTL without change and laid out afresh in a smaller outline for
another chip. Its ports, formats, order rules, registers and resets are as
specified above for ``tellin_cpe_metal``, and PARAMETERS[31:24] reads 0x01,
as in release 1.1. The clocks are release 1.1's (``clk`` at 1.111 ns,
``clk_reg`` at 2.222 ns and ``clk_shift`` at 10 ns), as are the functional
and scan shift modes, the port names and the input and output delays at
every port.

The outline and the north pins' positions differ. The die keeps release
1.1's height and is 44 um narrower. The ``tcp_*`` and ``dma_*`` pins keep
their heights, layers and order on the west and east edges. The north pins
keep their layer and their order from west to east, and are spread over the
narrower edge, so each has another x position.

.. list-table:: Outline and pins of the compact derivative
   :header-rows: 1

   * - Item
     - Release 1.1
     - Compact derivative
   * - Die
     - 291.32 x 195.32 um
     - 247.32 x 195.32 um (48,307 um2)
   * - Core
     - 287 x 191 um, (2.16, 2.16) to (289.16, 193.16) um
     - 243 x 191 um, (2.16, 2.16) to (245.16, 193.16) um, 4,500 sites
       wide
   * - West edge, ``tcp_*`` (646)
     - M4 and M6 in turn
     - Release 1.1's heights, layers and order
   * - East edge, ``dma_*`` (738)
     - M4 and M6 in turn
     - Release 1.1's heights, layers and order
   * - North edge, 144 pins
     - M5, spread over the core's width, about 1.99 um apart
     - M5 in release 1.1's order, spread over the core's width, about
       1.69 um apart

Wide-memory derivative
----------------------

The wide-memory derivative, ``tellin_cpe_wide``, has the behaviour of
``tellin_cpe_metal`` at every port in every cycle. Its data banks take one
256x256 macro for each hot and victim way (13 macros in all), and it is laid
out in the compact derivative's outline with the compact derivative's pins.
Its ports, formats, order rules, registers and resets are as specified above
for ``tellin_cpe_metal``, and PARAMETERS[31:24] reads 0x01, as in release 1.1.
The clocks are release 1.1's, as are the functional and scan shift modes and
the input and output delays at every port.
