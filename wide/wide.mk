# wide-memory derivative: release 1.1's RTL with one 256x256 data macro per way, at the released
# clocks, laid out afresh in the compact derivative's slot with its own floorplan

WIDE_CONFIG ?= wide/config.mk
WIDE_VARIANT ?= wide
WIDE_RESULTS = $(FLOW_WORK)/results/asap7/tellin_cpe/$(WIDE_VARIANT)
WIDE_LOGS = $(FLOW_WORK)/logs/asap7/tellin_cpe/$(WIDE_VARIANT)
WIDE_REPORTS = $(FLOW_WORK)/reports/asap7/tellin_cpe/$(WIDE_VARIANT)
WIDE_CHECKS = $(CHECKS_DIR)/$(WIDE_VARIANT)
# derived in the specification (Wide-memory derivative, Outline)
WIDE_UTILIZATION_LIMIT = 68

.PHONY: wide-place wide-grt wide-flow-gates wide-equivalence wide-early wide-floorplan wide-final

WIDE_FLOW = FLOW_VARIANT=$(WIDE_VARIANT) FLOW_CONFIG=$(WIDE_CONFIG) FLOW_MACROS="$(WIDE_MACROS)" \
	FLOW_STAMP_EXTRA="compact/config.mk $(filter-out %/route_eco.tcl %/route_extract.tcl %/route_timing.tcl,$(wildcard compact/*.tcl))" \
	SYNTH_MACROS="$(WIDE_MACROS)" FLOW_NETLIST=$(WIDE_DIR)/synth/tellin_cpe.v SYNTH_DIR=$(WIDE_DIR)/synth \
	CHECKS_DIR=$(WIDE_CHECKS) EARLY_CONFIG=signoff/tellin_cpe_wide.toml PIN_REFERENCE_DEF=views/compact/tellin_cpe.lef \
	MACRO_MODELS="$(filter-out %/fakeram_256x128.sv,$(sort $(wildcard tb/macros/*.sv))) $(WIDE_MODELS)" \
	FLOORPLAN_SETTINGS="flow/config.mk compact/config.mk wide/config.mk $(filter-out wide/config.mk,$(WIDE_CONFIG))"

wide-place: wide-synth
	$(MAKE) --no-print-directory place $(WIDE_FLOW)

# through global routing and its repairs, where each floorplan is judged
wide-grt: wide-synth
	$(MAKE) --no-print-directory grt $(WIDE_FLOW)

wide-flow-gates: wide-synth
	$(MAKE) --no-print-directory flow-gates flow-gates-negative $(WIDE_FLOW)

wide-equivalence: wide-sources
	$(MAKE) --no-print-directory equivalence $(WIDE_FLOW) RTL_FILES="$(wide_rtl_files)" \
	EQ_NETLIST=$(WIDE_RESULTS)/3_place.v

wide-early:
	$(MAKE) --no-print-directory early $(WIDE_FLOW) EARLY_DEF=$(WIDE_RESULTS)/3_place.def

# floorplan, pin, scan and Vt targets of the placed layout, each with its negative case
wide-floorplan:
	$(MAKE) --no-print-directory check-floorplan check-floorplan-negative check-floorplan-utilization-negative \
	check-floorplan-settings-negative check-floorplan-bands check-floorplan-bands-negative check-pins check-pins-negative \
	check-scan check-scan-negative check-vt check-vt-negative $(WIDE_FLOW) FLOORPLAN_UTILIZATION_LIMIT=$(WIDE_UTILIZATION_LIMIT) \
	PIN_DEF=$(WIDE_RESULTS)/3_place.def

# the stock flow to the routed database, then the post-route timing and ECO stages, and the final
# stage on the ECO's database
wide-final: wide-synth
	$(MAKE) --no-print-directory route $(WIDE_FLOW)
	$(MAKE) --no-print-directory route-final $(WIDE_FLOW)

# sign-off of the wide and the project's checks on its layout, the views first, because sign-off
# compares the committed ones with them. The models carry the SDC's OCV in their check arcs, so the
# layout is timed under the same OCV for the comparison.
WIDE_FINAL_DEF = $(WIDE_RESULTS)/6_final_reserved.def
# set by class before the first routed run (specification, Wide-memory derivative, Hold)
WIDE_HOLD_CLASS_LIMITS = macro=480 scan=1200 port=1500 register=600
WIDE_HOLD_BUFFER_LIMIT = 3780
WIDE_VIEWS = $(WIDE_FLOW) SCAN_NETLIST=$(WIDE_RESULTS)/6_final.v SCAN_CHAINS=$(WIDE_RESULTS)/scan_chains_cts.txt \
	FLOORPLAN_CHAINS=$(WIDE_RESULTS)/scan_chains_cts.txt VT_DEF=$(WIDE_FINAL_DEF) FLOORPLAN_DEF=$(WIDE_FINAL_DEF) \
	FLOORPLAN_UTILIZATION_LIMIT=$(WIDE_UTILIZATION_LIMIT) PIN_DEF=$(WIDE_FINAL_DEF) \
	CLOCK_ODB=$(WIDE_RESULTS)/6_final.odb TREE_SLEW_LIMIT_PS=100 RTL_FILES="$$(echo $(WIDE_SRC)/rtl/*.sv)" \
	HANDOFF_DIR=build/handoff_wide HANDOFF_RESULTS=$(WIDE_RESULTS) \
	HOLD_ODB=$(WIDE_RESULTS)/6_final.odb HOLD_BUFFER_LIMIT=$(WIDE_HOLD_BUFFER_LIMIT) \
	HOLD_CLASS_LIMITS="$(WIDE_HOLD_CLASS_LIMITS)" OVERFLOW_LOGS=$(WIDE_LOGS)/5_1_grt.log \
	LIBERTY_DERATE_PCT=5 LIBERTY_TOLERANCE_PS=5 SUPPLY_GDS=$(WIDE_RESULTS)/6_final.gds
WIDE_SIGNOFF_CHECKS = handoff-wide check-handoff-sdc check-handoff-sdc-negative signoff-command-wide check-scan \
	check-xreset check-vt clock-report check-floorplan check-floorplan-bands check-floorplan-bands-negative check-pins \
	check-pins-negative check-overflow check-hold-buffers check-hold-classes-negative check-lef check-lef-negative \
	check-liberty check-liberty-negative liberty-arc-search liberty-arc-search-negative wide-ir-macros wide-power \
	wide-spares-dry-run wide-banks-equivalence wide-banks-equivalence-negative check-short-edges check-short-edges-negative

.PHONY: handoff-wide handoff-wide-views signoff-command-wide signoff-wide

# the views read the wide's macro libraries, so they are written under its settings
handoff-wide:
	$(MAKE) --no-print-directory handoff-wide-views $(WIDE_FLOW)

handoff-wide-views: $(WIDE_RESULTS)/6_final.odb
	$(call handoff_views,$(WIDE_RESULTS),build/handoff_wide,,the wide-memory derivative)

# the wide alone: its layout, the sign-off command and the project's checks, with their summary
signoff-wide:
	mkdir -p $(CHECKS_DIR)
	rm -f $(SIGNOFF_SUMMARY)
	$(MAKE) --no-print-directory wide-final
	$(call run_checks,tellin_cpe_wide,$(WIDE_SIGNOFF_CHECKS),$(WIDE_VIEWS))
	@echo "sign-off summary"; cat $(SIGNOFF_SUMMARY)
	@! grep -q '^FAIL' $(SIGNOFF_SUMMARY)

signoff-command-wide:
	signoff run signoff/tellin_cpe_wide.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS)
	grep -q '"verdict": "PASS"' build/signoff/tellin_cpe_wide/report.json

# static drop at each macro, from the sign-off run's voltage files
.PHONY: wide-ir-macros

wide-ir-macros:
	@mkdir -p $(CHECKS_DIR)
	@python3 flow/checks/ir_macros.py build/signoff/tellin_cpe_wide/ir 0.7 13 $(CHECKS_DIR)/ir_macros.txt

# the channel plan of the floorplan with its macros placed, counted before placement, with the
# negative case of strips cut by 2 um
WIDE_PLAN_DIR = $(CHECKS_DIR)/channel_plan
WIDE_PLAN_DEF = $(WIDE_PLAN_DIR)/2_floorplan.def
WIDE_PLAN_INPUTS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef flow/scripts/global_route_layers.tcl \
	$(foreach master,$(FLOW_MACROS),$(KIT_DIR)/lef/$(master).lef)

.PHONY: floorplan-stage channel-plan channel-plan-negative wide-channel-plan

floorplan-stage: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_RESULTS)/flow_settings.stamp
	$(FLOW_MAKE) SDC_FILE=$(abspath $(FLOW_SDC)) $(FLOW_RESULTS)/2_floorplan.odb

$(WIDE_PLAN_DEF): $(wildcard $(FLOW_RESULTS)/2_floorplan.odb)
	@test -f $(FLOW_RESULTS)/2_floorplan.odb || { echo "FAIL channel_plan: no floorplan $(FLOW_RESULTS)/2_floorplan.odb"; exit 1; }
	@mkdir -p $(WIDE_PLAN_DIR)
	@PLACED_ODB=$< PLACED_DEF=$@ PLACED_NETLIST=$(WIDE_PLAN_DIR)/2_floorplan.v \
	$(LAYOUT_TOOL) -exit -no_init tools/placed_views.tcl > $(WIDE_PLAN_DIR)/2_floorplan_def.log 2>&1 \
	|| { tail -20 $(WIDE_PLAN_DIR)/2_floorplan_def.log; exit 1; }

channel-plan: $(WIDE_PLAN_DEF)
	@python3 wide/channel_plan.py $(WIDE_PLAN_DEF) $(WIDE_PLAN_INPUTS) $(WIDE_PLAN_DIR)/channel_plan.txt > /dev/null; \
	status=$$?; cat $(WIDE_PLAN_DIR)/channel_plan.txt 2>/dev/null; exit $$status

channel-plan-negative: $(WIDE_PLAN_DEF)
	@python3 tests/cases/channel_plan_narrow_strip.py $(WIDE_PLAN_DEF) 2.0 > $(WIDE_PLAN_DIR)/narrow.def || \
		{ echo "FAIL channel_plan_negative: the strips of $(WIDE_PLAN_DEF) could not be cut"; exit 1; }
	@if python3 wide/channel_plan.py $(WIDE_PLAN_DIR)/narrow.def $(WIDE_PLAN_INPUTS) $(WIDE_PLAN_DIR)/narrow.txt \
		> /dev/null 2>&1; then echo "FAIL channel_plan_negative: strips 2 um narrower passed"; exit 1; fi
	@grep -q '^FAIL channel_plan: short of tracks in edge ' $(WIDE_PLAN_DIR)/narrow.txt && \
		echo "PASS channel_plan_negative: $$(grep -c ' SHORT ' $(WIDE_PLAN_DIR)/narrow.txt) pin-edge columns short with strips 2 um narrower"

wide-channel-plan: wide-synth
	$(MAKE) --no-print-directory floorplan-stage $(WIDE_FLOW)
	$(MAKE) --no-print-directory channel-plan channel-plan-negative $(WIDE_FLOW)

# the metal revision's spare finder on the wide's final database, a dry run that changes nothing,
# with its failing case; every port's model error at three corners; the power on the sustained
# workload by part, from the sign-off run
.PHONY: wide-spares-dry-run wide-liberty-arc-search wide-power

wide-spares-dry-run:
	$(MAKE) --no-print-directory spares-dry-run spares-dry-run-negative $(WIDE_FLOW) SPARES_RESULTS=$(WIDE_RESULTS)

wide-liberty-arc-search:
	$(MAKE) --no-print-directory liberty-arc-search liberty-arc-search-negative $(WIDE_VIEWS)

wide-power:
	@mkdir -p $(CHECKS_DIR)
	@python3 flow/checks/power_breakdown.py build/signoff/tellin_cpe_wide signoff/tellin_cpe_wide.limits.toml \
		$(KIT_DIR)/lib/NLDM 1.111 $(CHECKS_DIR)/power_breakdown.txt
