Project checks
==============

The sign-off command does not shift the scan chains, look for unknown outputs
after reset or count cells by threshold voltage. Three short project checks
cover these. Each has a make rule that prints one ``PASS`` or ``FAIL`` line
and exits nonzero on failure. A missing input, a line that cannot be read,
a crash or a time-out (``CHECK_TIMEOUT_S``, 1,200 s) is a failure. Results are
written under ``build/checks/``.

``make prove-mutant`` proves that the mutant surviving in ``cpe_migrate``
cannot change the block's ports, and ``make check-mutant-environment`` checks
the proof's input constraints in every testbench run
(``runs/mutant_proof.rst``).

.. list-table::
   :header-rows: 1

   * - Rule
     - Check
     - Input
   * - ``make check-scan``
     - Scan shift through every chain
     - Stitched netlist and the flow's chain list
   * - ``make check-xreset``
     - No unknown control output after reset
     - RTL
   * - ``make check-vt``
     - SLVT share and utilization
     - DEF
   * - ``make check-scan-negative``, ``check-xreset-negative``,
       ``check-vt-negative``
     - The same checks on a faulty input, which must fail
     - As above

Scan shift
----------

The scan-stitched netlist is simulated in shift mode: ``test_mode`` and
``scan_en`` high, both resets high, every other input low and ``clk`` at 100
MHz. The cell models are written at run time by ``tb/cell_models.py`` from the
SS Liberty files of all Vt flavours in the kit, with no delays. Flip-flops
update by nonblocking assignment, so a register behind a clock gate or buffer
still captures the value from before the edge. The macros use the project's
models in ``tb/macros``.

All 16 chains shift at once, each with a separate 64-bit pattern. The
pattern is 0011 repeated, with a 16-bit marker in bits 32 to 47 that holds
``11101000``, the chain number and its complement. The marker makes a length
error of any size, and a swap of two chains, visible.

The length L of each chain is read from the chain list of the flow. The list
must name chains 0 to 15 once each, with as many flops listed under each
chain as its header states. A bit driven on ``scan_in[i]`` must appear on
``scan_out[i]`` exactly L cycles later. Because the ASAP7 scan flip-flop
(SDFH) has only a QN output, the bit arrives complemented when L is odd. A
chain passes when all 64 bits arrive as expected.

``make check-scan`` runs on the placed netlist (``3_place.v``) with
``scan_chains.txt``. A later netlist is given as
``SCAN_NETLIST=build/flow/results/asap7/tellin_cpe/base/6_final.v``, with
``SCAN_CHAINS`` naming its list if the chains were reordered.
``make check-scan-negative`` copies the netlist under
``build/checks/scan_negative/`` with flop 100 of chain 5 bypassed
(``tests/cases/scan_skip_flop.py``) and passes only when chain 5 fails and the
other 15 chains pass.

The check does not cover capture, shift timing (no delays are simulated),
stuck-at coverage or resets in test mode. The order of the flops against the
netlist is compared by the floorplan check.

Reset
-----

The RTL is simulated in the four-state simulator from an all-unknown start,
with every register and macro word unknown. ``clk`` runs at 1.111 ns and
``clk_reg_en`` toggles on every rising edge. Requests are idle, the host and
response readies are high, and ``test_mode`` and ``scan_en`` are low. The
resets are applied at the minimum lengths given in Tellin-CPE interface,
section Resets, in the order below, and each is followed by 400 cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - ``rst_n`` low
     - ``csr_rst_n`` low
   * - Chip reset
     - 16 ``clk`` cycles
     - 16 ``clk`` cycles (8 ``clk_reg``)
   * - Core reset alone
     - 8 ``clk`` cycles
     - no
   * - Register reset alone
     - no
     - 16 ``clk`` cycles (8 ``clk_reg``)

The single resets follow the chip reset, as in the power-up order. From an
unknown start, neither of them clears the state that the other keeps (the
configuration and the bookkeeping of the DMA master), so the core readies
would legitimately stay unknown after a single reset alone.

In the last cycle of each reset, and in each cycle after it until the next
reset, none of the following outputs may be X or Z.

.. list-table::
   :header-rows: 1

   * - Port group
     - Outputs checked
   * - TCP engine
     - ``tcp_lkp_ready``, ``tcp_rsp_valid``, ``tcp_upd_ready``
   * - Host DMA
     - ``dma_awvalid``, ``dma_awid``, ``dma_awlen``, ``dma_awsize``,
       ``dma_awburst``, ``dma_wvalid``, ``dma_wstrb``, ``dma_wlast``,
       ``dma_bready``, ``dma_arvalid``, ``dma_arid``, ``dma_arlen``,
       ``dma_arsize``, ``dma_arburst``, ``dma_rready``
   * - Registers
     - ``csr_awready``, ``csr_wready``, ``csr_bvalid``, ``csr_bresp``,
       ``csr_arready``, ``csr_rvalid``, ``csr_rresp``
   * - Test
     - ``scan_out``

Records, addresses and read data (``tcp_rsp_data``, ``dma_awaddr``,
``dma_araddr``, ``dma_wdata``, ``csr_rdata``) are not checked. Each step prints
the first cycle with an unknown output and the outputs concerned.

``make check-xreset`` runs the bench ``tb/reset_xcheck_tb.sv``.
``make check-xreset-negative`` runs it with ``+skip_reset=register``, which
leaves ``csr_rst_n`` high during the chip reset, and passes only when the
register interface readies are reported unknown.

The check does not send traffic, start from a random state or reset in the
middle of a transfer. The reset runs of the testbench cover those cases. The
check runs on the RTL alone, in which ``scan_out`` is constant.

Threshold mix and utilization
-----------------------------

``flow/checks/vt_mix.tcl`` reads the kit's LEF and a DEF in OpenROAD and
counts standard cells by the flavour suffix of their master (``_R``, ``_L``,
``_SL`` and ``_SRAM``). Cells that have only supply pins (taps, fillers and
decaps) are counted separately and left out of the shares. A standard cell
with any other suffix fails the check. The check fails when SLVT cells exceed
35% of the standard cells by count.

It also reports the utilization as cells and macros over the core area,
without fillers, as the floorplan check counts it. The limit on utilization
is enforced by the floorplan check.

``make check-vt`` reads the placed DEF. A later layout is given as
``VT_DEF=build/flow/results/asap7/tellin_cpe/base/6_final.def``.
``make check-vt-negative`` moves every LVT and RVT cell to its SLVT twin
(``tests/cases/vt_slvt_swap.tcl``) and passes only when the share fails.

Late change: instance count
---------------------------

``flow/checks/eco_count.py`` compares the frozen block's final netlist with
the changed block's. A cell whose name is new is added, one whose name is
gone is removed, one that keeps its name with another cell kind is resized,
and one whose pins sit on other nets is rewired. A net that was only renamed,
with the same pins of kept cells, changes nothing. The total of the four must
be at most 1,500. From the final DEF it also gives each added cell's distance
from the nearest write-back macro. ``make check-eco-count-negative`` adds
1,501 buffers to the frozen netlist and must see the count fail.

Metal revision: bench runs of its own
-------------------------------------

``make metal-sim-entries`` builds the metal revision's testbench with the
block at 24 tracker entries, a count that is not a power of two, and runs
its ``csr`` and ``full`` runs, which the sign-off bench cannot, as it keeps
every parameter at its default. ``make metal-sim-eco`` runs the same bench
on release 1.0's RTL. Every run passes there but ``full``, and that one must
fail by its starved-miss messages alone, because release 1.0 keeps the fault.

``make metal-sim-one-set`` offers lookups of new handles all in set 0xbe,
with an update of another new handle of the set after about one lookup in
three, while the host answers each read a fixed latency after its AR and
each write 1 to 60 cycles after the later of its AW and W. It runs at 16
tracker entries with a latency of 46 cycles for 120,000 cycles, and at 24
entries with 56 cycles for 100,000. A run fails when any lookup waits over
the interface's 2,000 cycles, when no dirty record is written back, or when
its line with the longest wait is missing.

Floorplan targets
-----------------

``flow/checks/floorplan_targets.tcl`` holds a placed or final DEF and the
flow's settings to the floorplan and scan targets: utilization, macro count,
orientation and rows, keep-outs, the eco region, pin sides and layers, the
highest signal layer, the reserved M7 tracks and the scan chains against the
flow's list. It reads ``flow/config.mk`` and then the level's own settings
file (``FLOW_CONFIG``), a later setting winning, and does not follow
``include``. The utilization limit is ``FLOORPLAN_UTILIZATION_LIMIT``, 60%
unless a level gives its own.

Where a level's settings give ``BAND_DENSITY_LIMIT`` (the compact
derivative, 60%), the check also measures the cell density of the west and
east bands, from the core edge to the data block, and of the 10.8 um strip
of rows at the west, east and north core edges, each on a ``band_density``
row. Taps, end caps and fill are left out, and so are rows under hard
blockages and a group's region with its members. ``make
check-floorplan-bands`` fails unless all five rows are there and pass.

Each negative case runs the check on a changed copy and passes only when the
row named below fails.

.. list-table::
   :header-rows: 1

   * - Rule
     - Change
     - Row
   * - ``make check-floorplan-negative``
     - The low macro of hot way 0 turned to R0
       (``tests/cases/floorplan_flipped_macro.tcl``)
     - ``orientation``
   * - ``make check-floorplan-utilization-negative``
     - ``DFFHQNx3`` cells added until cells and macros fill the core two
       points over the limit (``tests/cases/floorplan_added_cells.tcl``)
     - ``utilization``
   * - ``make check-floorplan-settings-negative``
     - ``MAX_ROUTING_LAYER = M8`` read after the level's settings
       (``tests/cases/floorplan_raised_layer.mk``)
     - ``max_signal_layer``
   * - ``make check-floorplan-bands-negative``
     - Flops stacked along the east core edge over half the east strip's
       area (``tests/cases/floorplan_east_strip_filled.tcl``)
     - ``band_density`` of the east strip

Pins against release 1.1
------------------------

``flow/checks/pin_compare.py`` compares the signal pins of a DEF
(``PIN_DEF``, the level's final DEF unless given) with those of release 1.1
(``PIN_REFERENCE_DEF``), read by default from its committed LEF abstract,
``views/metal/tellin_cpe.lef``, whose pins the abstract check holds to
release 1.1's final DEF; a DEF may be given instead. The die under test may
be narrower than
release 1.1's, so x is held only to the pin's own die edge. The M9 supply
straps are held to the reference's from the west edge, since the compact
derivative keeps release 1.1's grid there. ``make check-pins`` prints one
line per row and ``PASS pins`` or ``FAIL pins``.

.. list-table::
   :header-rows: 1

   * - Row
     - Pins
     - Held to release 1.1
   * - ``pin_set``
     - Every signal pin
     - The same names, none missing or extra
   * - ``pin_west``
     - ``tcp_*``
     - y, layer and shape, on the west edge
   * - ``pin_east``
     - ``dma_*``
     - y, layer and shape, on the east edge
   * - ``pin_north``
     - All other signal pins
     - Layer and shape, on the north edge
   * - ``pin_north_place``
     - All other signal pins
     - x from the west edge, where the die is as wide as the reference's
       (the wide-memory derivative against the compact's abstract)
   * - ``pin_order``
     - All other signal pins
     - Order from left to right
   * - ``pin_north_pitch``
     - All other signal pins
     - No step between neighbours further from the median step than the
       reference's own steps are from each other (one M5 track in release
       1.1)
   * - ``supply_straps``
     - ``VDD`` and ``VSS``
     - Every strap of the reference that fits in the die, at its x from the
       west edge, with its net, layer and width, ends within the
       reference's range for the net, and no other strap

A failing row names its pins, and a pin section that cannot be read fails
the check. ``make check-pins-negative`` moves ``tcp_lkp_valid`` one track of
its layer lower and swaps ``clk`` and ``csr_rst_n`` in the DEF under test
(``tests/cases/pin_moved.py``). It passes only when ``pin_west`` names the
first pin, ``pin_order`` names the other two, and no other row fails but
``pin_north_place``, which, where it is checked, must name the two swapped
pins.

Two ``NOTE`` lines give what differs and is not held: the reference's strap
counts, and the distance from the east edge to the nearest strap of each net
in both. The north pitch itself differs (``doc/integration.rst``, Compact
derivative), so ``pin_north_pitch`` holds its evenness and prints both
pitches. The negative case then also moves every ``VSS`` strap one M9 track
east and ``test_mode`` ten M5 tracks west (``tests/cases/pin_grid_moved.py``),
and passes only when ``supply_straps`` names ``VSS`` alone,
``pin_north_pitch`` names the two steps at ``test_mode``, and no other row
fails.

Hold buffers
------------

``make check-hold-buffers`` counts the buffers that hold repair inserted in
a layout, by their names (``hold*``, ``port_hold_*``, ``eco_hold_*``), and
classes each by the endpoints behind its chain: into macro pins, scan shift
(a scan flop's SI, or from ``scan_in``), port paths (from an input port
within four gate levels, or to an output port) and register to register, in
that order of precedence. A chain that ends at a gate is followed through up
to six gate levels. A buffer that fits no class fails the check, as does a
count over ``HOLD_BUFFER_LIMIT`` or no limit at all.
``make check-hold-buffers-negative`` passes only when the check fails with
no limit, with a limit one below the count, and on a copy with a buffer of a
hold name in front of a clock pin (``tests/cases/hold_buffer_on_clock.tcl``).

``HOLD_CLASS_LIMITS`` can also give each class a count of its own (for
example ``macro=700 scan=1200 port=1500 register=600``). Each class given is
then reported on a ``PASS hold_class`` or ``FAIL hold_class`` line, and a
class over its count fails the check, as does an entry that is not such a
pair. The total limit still applies. ``make check-hold-classes-negative``
reads the class counts of the layout and passes only when two runs fail: the
largest class given one below its count, with the other classes and the
total at theirs, must fail on that class alone, and every class at its count
with the total one below must fail on the total.

``make register-hold-count`` (compact derivative) charges each hold buffer
of the register class in a layout repaired on global-route parasitics to
the register data pin with the worst hold slack behind it, timed before the
repair on the tree stage's layout after a global route at FF, and reports
the buffers by launch and capture with the slack and the clock arrivals at
both ends. It fails when a buffer of a hold name has no class.
``make register-hold-count-negative`` puts such a buffer in front of a
clock pin and passes only when the count fails and names it.

Clock tree
----------

``make clock-report`` reads each clock's register clock pins at SS, TT and
FF, one corner a session: the earliest, mean and latest arrival, the skew,
the largest deviation of the port registers from their mean, the range of
the SRAM clock pins, and the worst slew over every pin of the tree with the
pin that has it. It reports and fails only when a session fails.

Each corner also lists every clock pin of every macro (24 pins on the 19
SRAM and register-file macros) with its arrival, the mean arrival at the
registers of its clock and the difference, and ends that list with a
``PASS macro_clock`` or ``FAIL macro_clock`` line. A macro without a clock
pin, a pin without an arrival and a clock that reaches no register each
fail the corner, and the other corners still run.

With ``TREE_SLEW_LIMIT_PS`` given, each corner's report also lists the five
slowest pins of the tree and the slowest register clock pin, and ends with a
``PASS tree_slew`` or ``FAIL tree_slew`` line that names the slowest pin.
Every pin of the tree is held to the limit: buffer and gate pins, register
clock pins and the SRAM clock pins. A pin without a slew fails the corner.
The other corners still run after a failure, and the rule then fails.
``make clock-report-negative`` times the slow corner with the buffer in front
of the first 256x128 SRAM's clock pin swapped for ``BUFx2_ASAP7_75t_R``
(``tests/cases/clock_weak_macro_buffer.tcl``), and passes only when the
corner fails with a pin of that buffer's net the slowest. It fails when no
limit is given. It also takes the clock pin of the first 256x128 SRAM off
its net (``tests/cases/clock_macro_unclocked.tcl``) and passes only when the
slow corner fails and names that pin. The weak-buffer case first lifts
dont_touch from the buffers in front of the macro clock pins
(``tests/cases/clock_weak_held_macro_buffer.tcl``), because the compact's
tree sets it and the swap is refused otherwise.

On the speed grade's final layout (run 26) at 100 ps, the slow corner fails
with 12 pins over the limit, the worst 157.4 ps at the output of
``clkbuf_macro_5``, a BUFx2 in front of the clock pin of
``u_banks.u_hot_w2_lo.u_ram``. Its register clock pins reach 37.5 ps. The
typical corner fails at 103.3 ps and the fast corner passes at 93.0 ps. With
the swapped buffer the slow corner reads 193.5 ps at that buffer's output.

``make metal-overflow`` routes each of the two final databases again as a
whole with the flow's layer settings, in a session that writes nothing, and
fails unless both overflow lines are read.

Global-route overflow
---------------------

The overflow check reads the logs of the global route stage and lists the
total overflow in tracks after the first route and after each later route,
in order. It stands with the layout tool's own files, as it reads that
tool's messages. A route is known by its command line in the log, or, in a
hook that does not echo its commands, by the router's opening message of a
full or an incremental route. Its overflow is the Total row of the router's
congestion table or the track count of its summary of the gcell edges over
capacity, and where both are printed they must agree. A route that prints
neither but writes a congestion report counts the entries of that report,
provided the digest that the log gives for it matches (an empty report
reads zero). The check fails on any overflow, on a log without a route, on
a route followed by no figure, and on a table, summary or router error that
it cannot read.

The router prints no figure after an incremental route that leaves no
overflow unless the route is run with ``-verbose`` or writes a congestion
report, so the compact derivative's own repair runs each of its routes with
``-verbose``. A hook's route that prints nothing at all is not seen. The
stock stage's power-recovery route is incremental and quiet. Where no
command stands between the start of its session and its end, the session
has changed no route, and the route takes the figure of the route before
it. A quiet incremental route after any edit stays without a figure and
fails.

``make check-overflow`` reads ``OVERFLOW_LOGS``, by default the level's
``5_1_grt.log``. ``make check-overflow-negative`` reads lines of the speed
grade's log of run 26, which must fail with 115, 115, 124 and 242 tracks,
and then the same lines without the figure of the second route and with an
edit put into its session, which must fail on that route.

Hand-off views
--------------

``flow/checks/lef_abstract.py`` holds the LEF abstract to the final DEF: the
size, every pin's layer and shape to the database unit (the supply pins by
their layers), an obstruction on each of M1 to M7, and no M7 obstruction on
a reserved track or within the kit's M7 spacing of a minimum-width wire on
it. The spacing is read from the technology LEF's table, for the
obstruction's design rule width where it has one and for its own width
otherwise. ``make check-lef-negative`` blocks M7 over the whole abstract and
moves the clock pin by one track, and both items must fail. It then widens
one M7 strip by 0.016 um toward its reserved track, without covering it,
and that strip alone must fail.
``make check-liberty`` times 20 port paths under one plain constraint set,
on the layout with its SPEF and through each corner's timing model, one
corner a session, and prints how far the slacks agree: inputs and outputs of
the TCP, DMA and register bus ports, the divider enable and scan. It fails
when a path is missing in one view and, with ``LIBERTY_TOLERANCE_PS``, when
a slack differs by more than that. The models carry the functional SDC's OCV
in their setup and hold arcs and leave clock-to-output nominal for the
reader to derate, so the layout alone is timed under the same OCV when
``LIBERTY_DERATE_PCT`` is 5; timed without OCV, the layout reads 12 to 29 ps
more input slack than the models. ``make check-liberty-negative`` first
runs the check on the unmoved models and picks the input whose slow setup
slack the models give best. It moves that input's setup arc in the slow
model by 6 ps, the way that the input's own error already leans
(``tests/cases/liberty_shifted_arc.py``), so that no error of the model can
cancel the move, and passes only when that row, and no other row newly, is
over a tolerance of 5 ps, within 0.2 ps of the expected difference.

``make liberty-arc-search`` times every port's setup and hold at SS, TT and
FF, on the layout with its SPEF and through the models, one corner a
session, and names any cell arc from one output to another (FAx1 and HAxp5,
``CON`` to ``SN``) on the layout's worst path of the port. It records and
does not judge. It fails when a view is missing or a session or its report
does not finish, and ``make liberty-arc-search-negative`` runs it without a
model and on a garbled slack line, both of which must fail. The view script
carries the slack that the layout loses on such an arc into the port's
model arc, and stops when that arc is not in the model.

Hand-off constraints
--------------------

``make check-handoff-sdc`` reads each hand-off SDC in OpenSTA (``sta``) with
the kit's Liberty and the macro models of one corner, the hand-off netlist
and its SPEF, one mode and corner a session, and the same session again with
the sign-off constraints of the mode (``flow/constraints``, with
``clock_tree_built`` set). The driving cells of the sign-off constraints are
put on the hand-off inputs for the comparison. The check fails on any
message from reading the hand-off SDC, on a line of it that sources a file,
defines a procedure or reads the environment, on a port without a delay, and
on an unconstrained endpoint that the sign-off constraints do not also leave.
In the shift mode OpenSTA drops the data checks of the scan flops and the
rising arc of the clock gates while ``scan_en`` is held high, so 14,867
endpoints, and the ``csr_*`` output and input hold paths, are unconstrained
in both forms.

It then compares the worst setup and hold slack of the paths from the inputs
and to the outputs of the ``tcp_*``, ``dma_*`` and ``csr_*`` ports. Each form
refers a clock's ports to one register near the mean arrival, and the
sign-off constraints pick theirs in each corner's session alone. Registers
within 0.5 ps of the mean differ by up to 9 ps in late arrival, so the
difference of the two registers' late arrival (setup) or early arrival
(hold) is taken out, and the slacks must then agree within 1 ps.
``make check-handoff-sdc-negative`` adds a ``source`` of a missing file to
the functional SDC (``tests/cases/sdc_missing_source.py``) and passes only
when the read fails on that file.

On the released layout the largest register differences and the slacks
after them are:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Slacks apart (ps)
   * - func
     - slow
     - 0.36
     - 0.21
     - 0.000
   * - func
     - typical
     - 4.98
     - 5.37
     - 0.000
   * - func
     - fast
     - 0.53
     - 0.33
     - 0.000
   * - shift
     - slow
     - 14.88
     - 2.07
     - 0.000
   * - shift
     - typical
     - 9.10
     - 1.86
     - 0.000
   * - shift
     - fast
     - 6.84
     - 1.83
     - 0.000

Wide-memory derivative
----------------------

``make wide-channel-plan`` writes the wide's floorplan with its macros
placed as DEF and counts its routing tracks against the nets that the plan
sends through each region (``wide/channel_plan.py``): the strip beside each
data macro's pin edge, read and write parts apart, each column's channel,
the row gap with M6 over the rows, and the bands along the pin edges. The
tracks per micron come from the technology LEF's pitches, the router's
layer adjustments in ``flow/scripts/global_route_layers.tcl`` and the
reserved M7 tracks. It fails where a region has fewer tracks than nets and
where an input cannot be read. ``make channel-plan-negative`` cuts every
strip by 2 um in a copy of the DEF and must fail on the strips.

``make wide-ir-macros`` lists the static drop at each macro, ``VDD`` and
``VSS`` in percent of 0.7 V, from the sign-off run's voltage files. It
reports and does not judge, and fails where a file is missing or a macro
has no figure for both nets; given a count of 13 on a 19-macro layout it
was seen to fail. ``make wide-power`` splits the sign-off run's power on
the sustained workload into the macros' clock (their Liberty's energy on
both edges of every cycle at each clock pin), the rest of the macros'
internal and pin power, leakage, the limits' power per macro, the clock
tree and the other cells (``flow/checks/power_breakdown.py``). It fails
where the parts do not add up to the sign-off figure within 0.05 mW, which
it did when given the wide's limits on the compact's run.

``make wide-banks-equivalence`` simulates both forms of the data banks side
by side in the four-state simulator, each copied with its module names
prefixed, from the same random accesses: every word of every way written
and read back, then random traffic with several ways at once, the window
records, ``test_mode`` runs and unknown inputs, 27,127 cycles with seed 1.
All three outputs are compared twice a cycle, and an unknown bit matches
only the same unknown bit of the other form. It also checks the released
form's reads against its own model of the banks, and fails unless every
word was written and read back. ``make wide-banks-equivalence-negative``
runs it on three mutated copies (two write-data bits swapped in the wide
form, a victim half enabled by the other way in the released form, and the
wide wrapper's chip enable left on in test mode), each of which must end
in port mismatches. ``make wide-banks-proof`` proves the wide form's
synthesized netlist, with the macro models read as logic, equal to the
released RTL and to the wide RTL in two states, registers matched freely
from the first cycle; its failing case exchanges two hot ways' read
selects and must be refused.

``make spares-dry-run`` runs the metal revision's stage on a copy of a
level's final database with ``METAL_DRY_RUN=1``, which finds and reports
the free spares by kind and the ECO region and stops. It passes when every
kind is found as often as the final DEF places it and the database's
digest is unchanged. ``make spares-dry-run-negative`` renames one spare and
moves one input of another off its tie net, and must fail on both kinds.
``make compact-spares-dry-run`` and ``make wide-spares-dry-run`` run both
on the two derivatives.

Supply metal: short edges
-------------------------

The sign-off command runs the kit's KLayout deck on sampled windows of a
large die, and the deck measures gaps by projection only, so it misses gaps
between the ends of edges. ``flow/checks/short_edges.py`` measures M8 and
M9, the layers that only the supply grid uses, over the whole final GDS, on
the drawn datatype that the deck reads, with the metal merged. Every edge
must be at least 40 nm long (M8.L.1, M9.L.1), and every gap, measured in
every direction and so corner to corner too, at least 40 nm, 43 nm where one
of its two edges is shorter than 80 nm and 46 nm where both are (M8 and M9
S.1 to S.3). It writes one ``PASS`` or ``FAIL`` line for each layer and rule
to ``short_edges.txt`` and fails on a GDS that it cannot read, a missing
cell or layer, or an empty layer. ``make check-short-edges`` reads the
level's final GDS (``SUPPLY_GDS``). ``make check-short-edges-negative``
draws into a copy of it a 40 nm M9 pad whose lower 29 nm stand past the end
of the first M9 strap, and a 60 nm M8 square 30 nm off the corner of a free
M8 rectangle in x and y (``tests/cases/short_edges_faults.py``), and passes
only when the check finds two short M9 edges and the 42 nm M8 gap. The
check does not measure M1 to M7, which the router draws to the technology
LEF's rules.

Whole sign-off
--------------

``make signoff`` builds the frozen design from the RTL to GDS (``make
final``), runs the steps below on its final layout, then builds the late
change on that layout (``make eco-layout``) and runs them again on the
changed layout, with the instance count and the hand-off views. On the
changed layout the views are built before the sign-off command runs,
because it compares the committed views with them. Each step runs even when
an earlier step has failed:

.. list-table::
   :header-rows: 1

   * - Step
     - Input
   * - Sign-off command, every check, 8 cores
     - ``signoff/tellin_cpe.toml``, then ``signoff/tellin_cpe_eco.toml``
   * - Scan shift
     - Routed netlist (``6_final.v``) and the chain list written after the
       clock tree regrouped the chains, or the changed design's list
   * - Reset
     - RTL, frozen and changed
   * - Threshold mix
     - Final DEF
   * - Clock report, insertion and skew at the slow, typical and fast corners
     - Final database
   * - Floorplan and scan targets
     - Final DEF with the reserved M7 tracks, and the same chain list
   * - Supply metal short edges and its negative case
     - Final GDS
   * - Instance count and its negative case
     - Both final netlists, changed DEF
   * - Hand-off views, constraint read-back and its negative case,
       abstract check and its negative case, model check
     - Changed final database

Each step writes ``build/checks/LEVEL_STEP.log``, and
``build/checks/signoff_summary.txt`` holds one ``PASS`` or ``FAIL`` line per
step. The sign-off steps pass only on ``SIGNOFF PASS``, so an open item fails
them. The rule fails when any step fails. The sign-off command's reports are
``build/signoff/tellin_cpe/report.json`` and
``build/signoff/tellin_cpe_eco/report.json``.

Results
-------

The results below were measured on the placed database (``3_place``) when
the checks were first written. ``runs/closure.rst`` and ``runs/eco.rst`` give
those of the final layouts.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - PASS, 16 chains of 908 and 909 flops (14,536 in all)
   * - Reset
     - PASS, no unknown control output after any of the three resets
   * - SLVT share
     - PASS, 4.0% (2,406 of 60,133 standard cells)
   * - Utilization
     - 53.4% (10,154 um2 of cells and 19,078 um2 of macros in 54,777 um2)
   * - Negative cases
     - All three fail as intended
