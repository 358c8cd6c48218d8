# compact derivative: release 1.1's RTL (the metal revision's copy) unchanged, at the released clocks,
# laid out afresh in a smaller outline with its own flow settings. The bench is release 1.1's.

COMPACT_DIR := build/compact
COMPACT_CONFIG := compact/config.mk
COMPACT_VARIANT := compact
COMPACT_RESULTS = $(FLOW_WORK)/results/asap7/tellin_cpe/$(COMPACT_VARIANT)
COMPACT_LOGS = $(FLOW_WORK)/logs/asap7/tellin_cpe/$(COMPACT_VARIANT)
COMPACT_REPORTS = $(FLOW_WORK)/reports/asap7/tellin_cpe/$(COMPACT_VARIANT)
COMPACT_CHECKS = $(CHECKS_DIR)/compact
# derived in the specification (Compact derivative, Outline)
COMPACT_UTILIZATION_LIMIT = 68

.PHONY: compact-synth compact-place compact-grt compact-flow-gates compact-equivalence compact-early \
	compact-floorplan compact-final

compact-synth: metal-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(COMPACT_DIR)/synth RTL_FILES="$(metal_rtl_files)"

# the compact's layout: the stock flow's own variant, with the compact's settings
COMPACT_FLOW = FLOW_VARIANT=$(COMPACT_VARIANT) FLOW_CONFIG=$(COMPACT_CONFIG) \
	FLOW_NETLIST=$(COMPACT_DIR)/synth/tellin_cpe.v SYNTH_DIR=$(COMPACT_DIR)/synth CHECKS_DIR=$(COMPACT_CHECKS) \
	EARLY_CONFIG=signoff/tellin_cpe_compact.toml

compact-place: compact-synth
	$(MAKE) --no-print-directory place $(COMPACT_FLOW)

# through global routing and its repairs, where each floorplan is judged
compact-grt: compact-synth
	$(MAKE) --no-print-directory grt $(COMPACT_FLOW)

compact-flow-gates: compact-synth
	$(MAKE) --no-print-directory flow-gates flow-gates-negative $(COMPACT_FLOW)

compact-equivalence: metal-sources
	$(MAKE) --no-print-directory equivalence $(COMPACT_FLOW) RTL_FILES="$(metal_rtl_files)" \
	EQ_NETLIST=$(COMPACT_RESULTS)/3_place.v

compact-early:
	$(MAKE) --no-print-directory early $(COMPACT_FLOW) EARLY_DEF=$(COMPACT_RESULTS)/3_place.def

# floorplan, pin, scan and Vt targets of the placed layout, each with its negative case
compact-floorplan:
	$(MAKE) --no-print-directory check-floorplan check-floorplan-negative check-floorplan-utilization-negative \
	check-floorplan-settings-negative check-floorplan-bands check-floorplan-bands-negative check-pins check-pins-negative \
	check-scan check-scan-negative check-vt check-vt-negative $(COMPACT_FLOW) FLOORPLAN_UTILIZATION_LIMIT=$(COMPACT_UTILIZATION_LIMIT) \
	PIN_DEF=$(COMPACT_RESULTS)/3_place.def

# the stock flow to the routed database, then the post-route timing and ECO stages, and the final
# stage on the ECO's database
compact-final: compact-synth
	$(MAKE) --no-print-directory route $(COMPACT_FLOW)
	$(MAKE) --no-print-directory route-final $(COMPACT_FLOW)

# sign-off of the compact and the project's checks on its layout, the views first, because sign-off
# compares the committed ones with them. The models carry the SDC's OCV in their check arcs, so the
# layout is timed under the same OCV for the comparison.
COMPACT_FINAL_DEF = $(COMPACT_RESULTS)/6_final_reserved.def
# set by class from the speed grade's run 26 before the first routed run (specification, Compact
# derivative)
COMPACT_HOLD_BUFFER_LIMIT = 4000
COMPACT_HOLD_CLASS_LIMITS = macro=700 scan=1200 port=1500 register=600
COMPACT_VIEWS = $(COMPACT_FLOW) SCAN_NETLIST=$(COMPACT_RESULTS)/6_final.v SCAN_CHAINS=$(COMPACT_RESULTS)/scan_chains_cts.txt \
	FLOORPLAN_CHAINS=$(COMPACT_RESULTS)/scan_chains_cts.txt VT_DEF=$(COMPACT_FINAL_DEF) FLOORPLAN_DEF=$(COMPACT_FINAL_DEF) \
	FLOORPLAN_UTILIZATION_LIMIT=$(COMPACT_UTILIZATION_LIMIT) PIN_DEF=$(COMPACT_FINAL_DEF) \
	CLOCK_ODB=$(COMPACT_RESULTS)/6_final.odb TREE_SLEW_LIMIT_PS=100 RTL_FILES="$$(echo $(METAL_SRC)/rtl/*.sv)" \
	HANDOFF_DIR=build/handoff_compact HANDOFF_RESULTS=$(COMPACT_RESULTS) \
	HOLD_ODB=$(COMPACT_RESULTS)/6_final.odb HOLD_BUFFER_LIMIT=$(COMPACT_HOLD_BUFFER_LIMIT) \
	HOLD_CLASS_LIMITS="$(COMPACT_HOLD_CLASS_LIMITS)" OVERFLOW_LOGS=$(COMPACT_LOGS)/5_1_grt.log \
	LIBERTY_DERATE_PCT=5 LIBERTY_TOLERANCE_PS=5 SUPPLY_GDS=$(COMPACT_RESULTS)/6_final.gds
COMPACT_SIGNOFF_CHECKS = handoff-compact check-handoff-sdc check-handoff-sdc-negative signoff-command-compact check-scan \
	check-xreset check-vt clock-report check-floorplan check-floorplan-bands check-floorplan-bands-negative check-pins \
	check-pins-negative check-overflow check-hold-buffers \
	check-hold-classes-negative check-lef check-lef-negative check-liberty check-liberty-negative liberty-arc-search \
	liberty-arc-search-negative compact-spares-dry-run check-short-edges check-short-edges-negative

.PHONY: signoff-command-compact signoff-compact

# the compact alone: its layout, the sign-off command and the project's checks, with their summary
signoff-compact:
	mkdir -p $(CHECKS_DIR)
	rm -f $(SIGNOFF_SUMMARY)
	$(MAKE) --no-print-directory compact-final
	$(call run_checks,tellin_cpe_compact,$(COMPACT_SIGNOFF_CHECKS),$(COMPACT_VIEWS))
	@echo "sign-off summary"; cat $(SIGNOFF_SUMMARY)
	@! grep -q '^FAIL' $(SIGNOFF_SUMMARY)

signoff-command-compact:
	signoff run signoff/tellin_cpe_compact.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS)
	grep -q '"verdict": "PASS"' build/signoff/tellin_cpe_compact/report.json

include compact/hold.mk
include compact/floorplan.mk
include compact/route.mk
include compact/route_miss.mk
