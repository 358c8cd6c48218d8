Misses in one set
=================

Release 1.6 bounded a lookup's wait under streams of misses spread over
many sets, but not where every miss falls in one set. The fault is in the
metal revision's RTL, which the grade, the compact and the wide derivative
share.

Cause
-----

An allocation window took the first waiting entry after the entry of the
last allocation window, and that pointer moved on when the window ended and
also when it was skipped because its set was fully pinned. With every miss
in one set, each waiting entry in turn found the set pinned, so the pointer
walked past all of them, and as any entry unpinned, every blocked bit
cleared. The first waiting entry after the pointer then took the way that
had freed, which was often a later miss, and the same entry could lose in
this way at every unpin.

``make metal-sim-one-set`` offers lookups of new handles all in set 0xbe,
with an update of another new handle of the set after about one lookup in
three, so that dirty records are evicted and written back. The host answers
each read a fixed latency after its AR and each write 1 to 60 cycles after
the later of its AW and W, and every DMA ready is high. The run fails when a
lookup waits over 2,000 cycles, the interface's bound. On release 1.6's
RTL::

   16 entries, read latency 46, 120,000 cycles:
   BENCH ERROR at 116015620: lookup of handle 0x1a1be waited 2001 cycles in a stream of misses in set 0xbe
   24 entries, read latency 56, 100,000 cycles:
   BENCH ERROR at 10483951: lookup of handle 0x133be waited 2001 cycles in a stream of misses in set 0xbe

At 24 entries and 100,000 cycles release 1.6 failed at 14 of the 25 read
latencies from 36 to 60 cycles, the longest wait 3,121 cycles. At 16
entries it failed at none of them in 100,000 cycles (longest 1,852), and in
400,000 cycles at latencies 46 and 51 (2,062 and 2,053), so the 16-entry run
is 120,000 cycles long at latency 46.

Mend
----

An allocation window now takes, of the waiting entries not skipped since
the last unpin, the one whose miss was accepted first. The tracker keeps one
flip-flop for each pair of entries, loaded when either entry is taken, that
records which of the two was taken first, and offers the migration
controller the ready entry that no other ready entry precedes. The
controller's pointer is gone. A skipped entry keeps its place, so the
oldest waiting miss of a set takes the next way of the set that frees,
unless a later miss's window is already open when it frees. At 16 entries
the pairs are 120 flip-flops, so the work choices add 152 against release
1.0 (48 in release 1.6).

The new free entry still goes round from the one after the last taken. The
allocation-order run depends on it, as its burst must wrap past the last
entry to tell acceptance order from index order.

The other choices among waiting entries were read for the same fault. The
read issue and the parked queue's replay read go round from the entry after
the last one served, and move only when one is served, so an entry waits
for at most one turn of the others. Fills and invalidations keep lowest
first, because no allocation runs while one of them waits.

.. list-table:: Longest lookup wait, in cycles
   :header-rows: 1

   * - Run
     - Release 1.6
     - Acceptance order
   * - One set, 16 entries, latency 46, 120,000 cycles
     - over 2,000 (2,062)
     - 397
   * - One set, 24 entries, latency 56, 100,000 cycles
     - over 2,000 (3,121)
     - 601
   * - One set, latencies 36 to 60, 100,000 cycles, 16 entries
     - 1,105 to 1,852
     - 370 to 452
   * - One set, latencies 36 to 60, 100,000 cycles, 24 entries
     - 1,642 to 3,121, over 2,000 at 14 latencies
     - 507 to 612
   * - Full run, lookup and update streams, 16 entries
     - 331 and 130
     - 331 and 130
   * - Full run at 24 entries, lookup stream
     - not read
     - 452
   * - Full run, read channel at 5%, lookup stream
     - 572
     - 572

Every run of the metal revision's bench passes on the mended RTL, with the
runs at 24 entries, under the slow read channel and on the allocation order.
The one-set streams were not run at 8 or 32 entries.

Layouts
-------

The metal revision, the grade and both derivatives were laid out again
from the mended RTL with their settings, at 8 threads. The
grade's first layout missed hold at FF in sign-off's timing by 3.3 ps on
five data inputs of the write-back register files (``u_migrate.eviction_buffer``
to ``u_wb.u_data0.u_ram/wdata_in[34]``), which the flow's own timing did not
see. The grade now takes the compact's post-route timing and ECO stages at
its own clocks: their timing read the same endpoints at -4.0 ps, and one
round put 8 delay cells in, after which the worst hold at FF read +5.1 ps.

The wide's new layout misses two of its project targets that release 1.6's
layout met: the port class of hold buffers holds 1,628 against its limit of
1,500 (726 from hold repair and 902 padding cells, against 1,100 in all),
and the north strip's cell density is 60.1% against 60%. Their causes in
the new placement were not located, and both stand in ``signoff/pending``.
The compact's and the wide's global routes end with 1, 1, 3 and 1 and with
1, 1, 2 and 0 tracks of overflow, which stay open as before.

Run 106 (``runs/release.rst``) signed the four layouts off from a clean
checkout, each final DEF byte for byte that of the working build.
