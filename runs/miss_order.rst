Starved misses, STATUS[3] and the abstracts' M7 tracks
======================================================

Three faults of release 1.1 and its derivatives were found by testing at the
ports and by reading the hand-off views. The first two are in the metal
revision's RTL, which the grade, the compact and the wide derivative share.
The third is in the script and the check that write the LEF abstracts.

Starved misses
--------------

Allocation windows took the lowest waiting tracker entry, and a new miss
took the lowest free one. Under a stream of misses of new handles, low
entries were freed, taken again and won every window, while a lookup in a
higher entry got no window for as long as the stream went on. The metal
bench's full run now ends with two such streams (lookups of new handles,
then updates of new handles with one lookup among them) and fails when a
lookup waits over 2,000 cycles. On release 1.1 it reported::

   BENCH ERROR at 92165783: lookup of handle 0x80008 waited 2001 cycles while later misses were answered
   BENCH ERROR at 99508382: lookup of handle 0x1234d waited 2001 cycles behind a stream of updates of new handles

A window that takes the first waiting entry after the last window's entry
passed both streams, but failed the writeback run. Its flush of a set sends
an update of H and then twelve lookups of new handles, and expects H's dirty
record to be written back. With entries chosen by index alone, H's entry
could lie behind the pointer, so H was allocated after the lookups that were
to evict it::

   BENCH ERROR at 23093802: flushing the set of handle 0x06500 gave 0 write-backs of it

A new miss now also takes the first free entry after the last one taken, so
windows follow the order in which misses took their entries, and every run
passes.

The same fault was looked for in the other choices among waiting entries.
Fills and invalidations hold off every allocation while they wait, so no
entry can come back ahead of them, and they keep lowest first. The read
issue was probed with the full run's streams at read latencies of 20, 40
and 60 cycles and with ``dma_arready`` high in 100, 50, 20, 10 and 5% of
cycles (a copy of the bench, not committed). Lowest first starved a lookup
at 5% at every latency, as entries came back for the read channel faster
than it took them. Read issue now goes round from the entry after the last
one issued as well. ``make metal-sim-throttled`` runs the full run with the
read channel at 5%.

.. list-table:: Longest lookup wait in the full run's streams, in cycles
   :header-rows: 1

   * - RTL
     - Lookup stream
     - Update stream
     - Lookup stream, ``dma_arready`` at 5%
     - Writeback run
   * - release 1.1
     - over 2,000
     - over 2,000
     - not run
     - pass
   * - windows by entry after the last
     - 331
     - 119
     - not run
     - fail
   * - and free entries after the last taken
     - 331
     - 130
     - 5,987
     - pass
   * - and read issue after the last issued (the mend)
     - 331
     - 130
     - 572
     - pass

The sign-off command's mutant check then left one survivor in the locked
bench, the allocation pointer's comparison inverted, which takes the waiting
entries lowest first. ``make metal-sim-order`` kills it. It moves the
pointers to entry 10 with ten misses, then sends eight misses of new handles
in distinct sets back to back and fails unless their reads leave in
acceptance order. On the mutant::

   BENCH ERROR at 809364: allocation order: host reads of 0x17376 0x1e279 0xed964 0xf4867 0xfb76a 0x0266d 0x09570 0x10473 on ids 0 1 10 11 12 13 14 15, not in the acceptance order 0xed964 0xf4867 0xfb76a 0x0266d 0x09570 0x10473 0x17376 0x1e279

With the mend the probe's longest waits were 319 to 337 cycles for the
lookup stream at every latency with the read channel at 20% or more, 367 to
385 at 10% and 529 to 579 at 5%, and 108 to 185 cycles for the update
stream. The interface gives 2,000 cycles as the bound under Request
handshakes, with the DMA readies high and the host answering within 60
cycles.

STATUS[3] at 24 entries
-----------------------

``tracker_full`` was the live count's bit ``ENTRY_BITS``, which marks a full
tracker only when the entry count is a power of two. ``make
metal-sim-entries`` builds the metal bench with the block at 24 entries and
runs its ``csr`` and ``full`` runs. Before the mend::

   BENCH ERROR at 11432190: last tracker entry taken: STATUS reads 0x00000001, expected 0x00000009
   BENCH ERROR at 699930: full tracker: STATUS reads 0x00000001 with OCCUPANCY 0x00001818, expected 0x00000009 under mask 0xd

With the live count compared to the entry count both runs pass. At 16
entries the two are the same function.

Reserved M7 tracks in the abstracts
-----------------------------------

The abstract filled M7 from one reserved track's blockage to the next, and
each blockage is one wire wide, so each gap was 0.032 um and a wire on a
reserved track touched the strips on both sides. Each strip now stops one
spacing (0.032 um, the kit's M7 rule at minimum width) short of the track's
wire and carries the minimum width as its design rule width, so the gap is
0.096 um. The abstract check now fails an obstruction within the kit's
spacing of a reserved track's wire. On the committed abstracts before the
mend::

   FAIL m7_reserved    1517 reserved tracks in the layout, 0 M7 obstructions on them, 1518 within spacing of them; closest 0.000 um, 0.072 um needed, obstruction 0.000..0.064 by track 0.064..0.096

The compact's and the wide's abstracts failed in the same way on stand-in
DEFs of their outline (1,289 strips within spacing of 1,288 tracks). The
abstract written from the base layout with the mend passed, and the router
read it back with no warning. No bus wire was routed over it.

Layouts
-------

The mended RTL was laid out at every level built from release 1.1's RTL and
signed off with ``--record`` (run 105, ``runs/release.rst``). The metal
revision, which had been a metal-only change on the late change's layout,
is laid out afresh: the 48 new flip-flops could not come from the spare
pool. Its first layout failed the port buffer item on ``dma_rid[3]``, and
the wide's first layout failed slew at SS on the ``test_mode`` net; both
causes are mended in the flow and described in the release record.

.. list-table:: Run 105 against the release 1.5 layouts (run 104)
   :header-rows: 1

   * - Level
     - Setup SS (ps)
     - Hold FF (ps)
     - Placed cells
     - Power (mW)
     - Overflow
   * - ``tellin_cpe_metal``
     - +54.3 (+69.4)
     - +6.4 (+1.4)
     - 68,116 (the cells of 1.0)
     - 115.1 (115.1)
     - 244 at the end of the flow's route, none short (152 on the
       frozen block)
   * - ``tellin_cpe_1ghz``
     - +59.6 (+33.3)
     - +0.6 (+2.8)
     - 65,765 (68,008)
     - 127.6 (128.2)
     - 205 after repair (242)
   * - ``tellin_cpe_compact``
     - +67.1 (+73.1)
     - +6.7 (+4.3)
     - 65,026 (65,203)
     - 115.1 (115.6)
     - 2, 2, 8, 4 (2, 2, 2, 0)
   * - ``tellin_cpe_wide``
     - +89.8 (+72.3)
     - +2.2 (+6.5)
     - 64,953 (64,241)
     - 99.1 (99.2)
     - 0, 0, 2, 0 (0, 0, 1, 1)

The compact's and the wide's overflow stay open, each in ``signoff/pending``.
The compact's is worse than run 69's by six tracks on the third route; the
edges of the new layouts were not located.
