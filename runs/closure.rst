Closure of the frozen block
===========================

The first whole sign-off (``first_signoff.rst``, run 6) met timing, routing,
DRC and LVS and failed static IR drop at the narrow macros. Runs 8 to 13 took
the frozen design (RTL 24775ae) to the sign-off recorded in
``runs/signoff.csv``. Each run is the flow from synthesis to GDS at 8 threads;
the figures are the flow's own unless marked sign-off. The failures were
taken by class, each at its cause.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Drop VDD / VSS, flow
     - Hold buffers
     - Register skew SS / TT / FF (ps)
   * - 6
     - committed flow at d43728b
     - 520
     - 20.21% / 15.42%
     - 7,571 and 1,197 on ports
     - 52.9 / 44.7 / 40.2
   * - 8
     - narrow-macro grid, south channel, LVT flops
     - 470
     - 1.41% / 1.73%
     - 8,967 and 1,178
     - not read
   * - 9
     - ways paired in columns, staggered stacks over the wide macros
     - 151
     - 1.09% / 1.04%
     - 7,238 and 1,169
     - not read
   * - 10
     - SRAM clocks one stage ahead
     - 155
     - 1.37% / 1.16%
     - 5,779 and 1,171
     - 68.3 / 47.6 / 38.0
   * - 11
     - tree evened out after the SRAMs join
     - 188
     - 1.34% / 1.15%
     - 6,047 and 1,134
     - 36.8 / 29.4 / 29.3
   * - 12
     - the 4.56 um row gap restored
     - 200
     - 1.30% / 1.24%
     - 6,421 and 1,140
     - not read
   * - 13
     - repair keeps 20% off the slew and capacitance limits
     - 152
     - 0.91% / 0.81% (sign-off)
     - 5,294 and 1,137
     - 36.2 / 30.7 / 31.3

Hold buffers are those that the tree step and the global-route step put in,
and the port hold buffers are counted apart from them.

Static IR drop
--------------

The 64x64 register files and the 256x32 macro are narrower than two M9
strap pitches, so one M9 strap of a net crosses each, and their pin strips
had single-cut stacks at that strap only, thinned to one in four. The flow's
analysis warned that 78% of their pin metal joined no source. The trial grid
of ``ir_grid.rst`` put M6 straps over the strips, which broke the layer plan,
took the M6 tracks of the record buses and put vias on reserved M7 tracks.

Each M4 pin strip of the narrow macros now has an M8 strap of its net right
above it (M8 runs the same way as M4), tied down every 0.96 um by single-cut
stacks of the kit's fixed vias (V4 to V7), each on a free M7 track. Their M7
pad is one track wide, 0.032 um by 0.054 um, with a patch to the minimum
area, so M7.W.5 holds and no power shape reaches a reserved track. The M8
straps meet the M9 straps of their net through V8 cuts at a 0.114 um pitch,
and the M8 mesh is cut back around the six macros. Over the wide macros the
stacks that the thinning keeps are staggered from strap to strap, so every
pin strip keeps one.

.. code-block:: text

   [INFO FLW-0963] narrow macros: 6, 295 M8 straps over their pin strips, 2213 stacks, 13958 M9 cuts, 33 mesh straps cut back
   PASS m7_power_vias          0 of 47680 power vias on M7 touch a reserved track

Sign-off read 0.91% on VDD and 0.81% on VSS in the recorded run 13 (0.91%
and 0.89% in run 11), against 14.1% and 15.1% in run 6, both now at the hot
tag macro. ``doc/images/ir_vdd.png`` is the VDD drop map of run 13, white at
no drop and red at the worst, 6.4 mV.

Global-route overflow
---------------------

Run 6 overflowed by 520 tracks against the router's adjusted capacity, 407
horizontal and 113 vertical, mostly on M6 (297). The overflow sat over the
south row of data macros, at the pin edges of the middle way-pair and in the
lowest 40 um, where the macros' read pins are. Over a macro only M6 carries
east-west signals. The nets that crossed there were the raw read data of hot
ways 0 and 3 (310 of 747 nets crossing x = 136 um below y = 40 um), on the
way to the gather gates in the middle channel.

Synthesis ORs the read data of hot ways 0 and 1, of hot ways 2 and 3 and of
the two victim ways first, for all 256 bits. The floorplan had hot ways 0 to
2 in the south row, so ways 2 and 3 met diagonally across the block. Each of
these pairs now shares a column, and a column sends one 256-bit result along
the rows. A 4.32 um channel under the south row brings M2 and M4 under its
read pins. Overflow fell to 151 tracks (run 9), and to 152 in run 13, 150
horizontal. What is left lies at the bottom of the west and middle columns,
where the second level of the gather and the write-data repeaters run along
the core edge. Detailed routing ended with no violation in every run;
detailed routing started with this overflow, which is open.

``doc/images/congestion_before.png`` and ``doc/images/congestion_after.png``
are the maps of runs 6 and 13: red marks horizontal and blue vertical
overflow, per gcell edge. The router reports it by direction only, so the
maps do not split the layers.

Hold buffers and clock skew
---------------------------

Of run 6's hold buffers, the endpoints were scan inputs (979), data pins of
flops (859), the SRAMs' data inputs (622 ``wd_in`` and 139 register-file
``wdata_in``) and gates ahead of them. The macros ask 50 ps of hold at every
input at every corner, and their clock pins joined the tree at leaf level,
with a buffer each, so they were clocked 10 to 87 ps after the registers'
mean at SS (391 to 468 ps against 381).

Each SRAM buffer now hangs one stage higher, and ``repair_clock_tree
-max_skew 30`` evens out the tree after they join, since their loads moved
the nets above the leaves (run 10 alone had 68.3 ps of skew). The SRAMs are
clocked at 351 to 382 ps at SS, register skew fell to 36.8, 29.4 and 29.3 ps
at SS, TT and FF (run 11), the SRAM inputs that need hold buffers fell from
761 to 173, and the hold buffers with the port ones from 8,768 to 7,181
(6,431 in run 13).
Ordering each scan chain's clock-leaf groups by arrival was tried in a copy
(run 13 of that copy) and saved 131 buffers for longer chains, so it was not
kept. The scan inputs that remain (1,010 in run 11) are the joints between
leaf groups, each chain crossing about 60 of them.

Sign-off's own skew figure is 52 ps (run 12), which counts the OCV derates
that the clock report leaves out. Hold at FF kept its margin: +6.0 ps in run
12 against +5.4 in run 6.

Final DEF and the M7 reservation
--------------------------------

The stock final stage deletes every routing blockage before it writes
``6_final.def``, so the floorplan step of ``make signoff`` found none of the
1,517 reserved tracks. The flow now writes ``6_final_reserved.def`` from the
final database, which sign-off and the project's checks read. The GDS has no
blockage layer, so it is the same for either.

Slew on the hot write bus
-------------------------

Run 12 failed one sign-off item: 363 ps of slew at ``hold16686/A`` against
the 320 ps limit, at SS in both modes. The net is bit 240 of the hot write
bus, one NAND2x2 driving three SRAM pins and a hold buffer across both rows
of the data block. Repair had met the limit by its own estimate. It now
keeps slew and capacitance 20% under the limits (``SLEW_MARGIN``,
``CAP_MARGIN``), run 13.

The recorded run
----------------

Run 13 is ``make signoff SIGNOFF_FLAGS=--record`` from a rebuilt flow at 8
threads, 34 minutes in all; its record is ``runs/signoff.csv`` (df88b91).

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1183 s
   PASS  drc          3 of 3 items passed, 1584 s
   SIGNOFF PASS tellin_cpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS scan_shift: 16 chains deliver the pattern after exactly their lengths
   PASS reset_xcheck: no unknown control output after the chip, core and register resets
   PASS slvt_share 1.6% of 67141 standard cells are SLVT (limit 35%)
   PASS data_block_rows        south row 4.32 um and north row 92.88 um above the core edge, ways paired in columns
   PASS m7_reserved            1517 full-height M7 blockages on 1517 reserved of 4552 tracks
   PASS scan_chains            16 chains, 14603 of 14603 scan flops

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - TT
     - FF
   * - Setup, func (ps)
     - +89.4
     - +249.4
     - +314.1
   * - Hold, func (ps)
     - +24.9
     - +17.1
     - +8.5
   * - Output hold, func (ps)
     - +82.7
     - +54.6
     - +39.3
   * - Setup, shift (ps)
     - +5,667
     - +6,045
     - +6,255
   * - Hold, shift (ps)
     - +24.9
     - +17.1
     - +8.5
   * - Slew, worst pin (ps, limit 320)
     - 282
     - 198
     - 186
   * - Register skew, clock report (ps)
     - 36.2
     - 30.7
     - 31.3
   * - Port skew, clk (ps, limit 55.6)
     - 29.4
     - 19.8
     - 16.8

The worst setup path runs from ``u_tracker.state[13][0]`` to
``u_park.head[15][3]``, and the worst hold at FF from
``u_migrate.swap_buffer[112]`` into ``u_vic_w1_lo`` ``wd_in[112]``. Static IR
drop is 6.4 mV (0.91%) on VDD and 5.64 mV (0.81%) on VSS, DRC ran 258 rules
with no marker, LVS found no open, short or missing label, and the router
left no violation. Clock slew peaks at 34.8 ps at TT against 60. Timing
through the SRAMs rests on their typical-only views and is an estimate.

Not checked
-----------

The DRC windows that the sign-off command did not sample, the drop at a
bump pattern of the chip (the analysis feeds the block at its M9 pins), and
the macros' timing beyond their typical-only views.
