# 1 GHz speed grade: release 1.1's RTL (the metal revision's copy) with the patches of grade/
# applied, laid out afresh with its own constraints and flow settings. The bench is release 1.1's,
# unchanged; the grade's patches may touch the RTL only.

GRADE_DIR := build/grade
GRADE_SRC := $(GRADE_DIR)/src
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))
GRADE_SDC := grade/func.sdc
GRADE_CONFIG := grade/config.mk
GRADE_VARIANT := 1ghz
GRADE_RESULTS = $(FLOW_WORK)/results/asap7/tellin_cpe/$(GRADE_VARIANT)
GRADE_CHECKS = $(CHECKS_DIR)/grade

.PHONY: grade-sources grade-lint grade-sim grade-sim-random grade-xreset grade-synth grade-place grade-flow-gates \
	grade-equivalence grade-early grade-floorplan grade-final

# made again on every call and synchronized by content, as the late change's copy is
grade-sources: metal-sources
	mkdir -p $(GRADE_SRC)
	stage=$$(mktemp -d $(GRADE_DIR)/stage.XXXXXX); \
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $$stage/ && \
	for file in $(GRADE_PATCHES); do \
	  if grep -E '^(\+\+\+|---) ' $$file | grep -v -E '^(\+\+\+|---) [ab]/rtl/'; then \
	    echo "$$file touches more than the RTL"; exit 1; fi; \
	  patch -p1 --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch -s -d $$stage < $$file \
	  || { echo "$$file does not apply"; exit 1; }; \
	done && \
	rsync -r --checksum --delete $$stage/ $(GRADE_SRC)/ && \
	rm -rf $$stage

grade_rtl_files = $$(echo $(GRADE_SRC)/rtl/*.sv)

grade-lint: grade-sources
	verilator --lint-only -Wall --top-module tellin_cpe $(addprefix $(GRADE_SRC)/,$(TB_MODELS)) $(grade_rtl_files)

# release 1.1's bench, with both of its defines, at the grade's period
$(GRADE_DIR)/sim/bench.f: grade/grade.mk
$(GRADE_DIR)/sim/bench.f: override TB_FILES := $(METAL_TB_DEFINES) $(TB_FILES)

grade-sim: grade-sources
	$(MAKE) --no-print-directory sim SIM_DIR=$(GRADE_DIR)/sim RTL_FILES="$(grade_rtl_files)" TB_PERIOD_NS=1.000 \
	TB_FILES="$(addprefix $(GRADE_SRC)/,$(TB_FILES))" TB_MODELS="$(addprefix $(GRADE_SRC)/,$(TB_MODELS))"

# resets from random start states, in the four-state simulator
grade-sim-random: grade-sources
	$(MAKE) --no-print-directory sim-random SIM_DIR=$(GRADE_DIR)/sim RTL_FILES="$(grade_rtl_files)" TB_PERIOD_NS=1.000 \
	TB_FILES="$(addprefix $(GRADE_SRC)/,$(TB_FILES))" TB_MODELS="$(addprefix $(GRADE_SRC)/,$(TB_MODELS))"

# no unknown control output after each reset, from an all-X start, and the skipped reset that must fail
grade-xreset: grade-sources
	$(MAKE) --no-print-directory check-xreset check-xreset-negative RTL_FILES="$(grade_rtl_files)" CHECKS_DIR=$(GRADE_CHECKS)

grade-synth: grade-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(GRADE_DIR)/synth RTL_FILES="$(grade_rtl_files)" FUNC_SDC=$(GRADE_SDC)

# the grade's layout: the stock flow's own variant, with the grade's netlist, constraints and settings
GRADE_FLOW = FLOW_VARIANT=$(GRADE_VARIANT) FLOW_CONFIG=$(GRADE_CONFIG) FLOW_SDC=$(GRADE_SDC) \
	FLOW_NETLIST=$(GRADE_DIR)/synth/tellin_cpe.v SYNTH_DIR=$(GRADE_DIR)/synth CHECKS_DIR=$(GRADE_CHECKS) \
	EARLY_CONFIG=signoff/tellin_cpe_1ghz.toml ROUTE_FUNC_SDC=$(GRADE_SDC)

grade-place: grade-synth
	$(MAKE) --no-print-directory place $(GRADE_FLOW)

grade-flow-gates: grade-synth
	$(MAKE) --no-print-directory flow-gates flow-gates-negative $(GRADE_FLOW)

grade-equivalence: grade-sources
	$(MAKE) --no-print-directory equivalence $(GRADE_FLOW) RTL_FILES="$(grade_rtl_files)" \
	EQ_NETLIST=$(GRADE_RESULTS)/3_place.v

grade-early:
	$(MAKE) --no-print-directory early $(GRADE_FLOW) EARLY_DEF=$(GRADE_RESULTS)/3_place.def

grade-floorplan:
	$(MAKE) --no-print-directory check-floorplan check-floorplan-negative check-vt check-vt-negative $(GRADE_FLOW)

# the stock flow to the routed database, then the compact's post-route timing and ECO stages at the
# grade's clocks, and the final stage on the ECO's database
grade-final: grade-synth
	$(MAKE) --no-print-directory route $(GRADE_FLOW)
	$(MAKE) --no-print-directory route-final $(GRADE_FLOW)

# sign-off of the grade and the project's checks on its layout, the views first, because sign-off
# compares the committed ones with them. The models carry the SDC's OCV in their check arcs, so the
# layout is timed under the same OCV for the comparison.
GRADE_FINAL_DEF = $(GRADE_RESULTS)/6_final_reserved.def
# a quarter fewer hold buffers than release 1.0's 6,460
GRADE_HOLD_BUFFER_LIMIT = 4845
GRADE_VIEWS = $(GRADE_FLOW) SCAN_NETLIST=$(GRADE_RESULTS)/6_final.v SCAN_CHAINS=$(GRADE_RESULTS)/scan_chains_cts.txt \
	FLOORPLAN_CHAINS=$(GRADE_RESULTS)/scan_chains_cts.txt VT_DEF=$(GRADE_FINAL_DEF) FLOORPLAN_DEF=$(GRADE_FINAL_DEF) \
	CLOCK_ODB=$(GRADE_RESULTS)/6_final.odb RTL_FILES="$$(echo $(GRADE_SRC)/rtl/*.sv)" \
	HANDOFF_DIR=build/handoff_1ghz HANDOFF_RESULTS=$(GRADE_RESULTS) HANDOFF_FUNC_SDC=$(GRADE_SDC) \
	HOLD_ODB=$(GRADE_RESULTS)/6_final.odb HOLD_BUFFER_LIMIT=$(GRADE_HOLD_BUFFER_LIMIT) \
	LIBERTY_DERATE_PCT=5 LIBERTY_TOLERANCE_PS=5 SUPPLY_GDS=$(GRADE_RESULTS)/6_final.gds
GRADE_SIGNOFF_CHECKS = handoff-grade check-handoff-sdc check-handoff-sdc-negative signoff-command-grade check-scan \
	check-xreset check-vt clock-report check-floorplan check-hold-buffers check-hold-buffers-negative check-lef \
	check-lef-negative check-liberty check-liberty-negative liberty-arc-search liberty-arc-search-negative \
	check-short-edges check-short-edges-negative

.PHONY: signoff-command-grade

signoff-command-grade:
	signoff run signoff/tellin_cpe_1ghz.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS)
	grep -q '"verdict": "PASS"' build/signoff/tellin_cpe_1ghz/report.json

# the grade's abstract against release 1.1's: size, pins, and the free area of each layer
.PHONY: grade-lef-compare

grade-lef-compare:
	@mkdir -p $(GRADE_CHECKS)
	$(PYTHON_EXE) flow/checks/lef_compare.py views/metal/tellin_cpe.lef views/1ghz/tellin_cpe.lef | tee $(GRADE_CHECKS)/lef_compare.txt
