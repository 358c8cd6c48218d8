# layout: netlist to placed design, checks and picture
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= flow/constraints/func.sdc
KIT_DIR = $(FLOW_HOME)/platforms/asap7
FLOW_MACROS ?= fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64
KIT_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL R,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach master,$(FLOW_MACROS),$(KIT_DIR)/lef/$(master).lef)
corner_libs = $(foreach vt,LVT SLVT RVT,$(addprefix $(KIT_DIR)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
	$(foreach master,$(FLOW_MACROS),$(KIT_DIR)/lib/NLDM/$(master).lib)
SLOW_LIBS = $(call corner_libs,SS)
FAST_LIBS = $(call corner_libs,FF)
TYPICAL_LIBS = $(call corner_libs,TT)
CHECKS_DIR ?= build/checks
export KIT_LEFS

.PHONY: flow-gates flow-gates-negative place cts grt route final clock-report picture pictures-final supply-picture check-floorplan check-floorplan-negative floorplan-size

# the stock flow is told to take these two as old, so a new copy restarts it by hand
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

# the stock flow does not follow every hook and setting, so any change restarts it; the stages after
# routing that a level runs itself (route_*.tcl), the views and the metal-change scripts are not the
# stock flow's. A level whose settings
# include another's names that level's files in FLOW_STAMP_EXTRA.
$(FLOW_RESULTS)/flow_settings.stamp: flow/config.mk $(FLOW_CONFIG) $(FLOW_STAMP_EXTRA) $(filter-out %/route_eco.tcl %/route_extract.tcl %/route_timing.tcl,$(wildcard $(dir $(FLOW_CONFIG))*.tcl)) $(filter-out flow/scripts/eco_%.tcl flow/scripts/handoff_%.tcl flow/scripts/metal_%.tcl,$(wildcard flow/scripts/*.tcl)) tools/tree_balance.tcl tools/hold_repair.tcl
	mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/1_synth.odb
	touch $@

place: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_RESULTS)/flow_settings.stamp
	$(FLOW_MAKE) SDC_FILE=$(abspath $(FLOW_SDC)) place
	$(MAKE) --no-print-directory $(PLACED_DEF)

# the checks of the placed design can start from a clean checkout
$(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/scan_chains.txt &: \
	$(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_RESULTS)/flow_settings.stamp
	$(FLOW_MAKE) SDC_FILE=$(abspath $(FLOW_SDC)) place

# the flow through global placement, held to its constraints, macros and supplies
GP_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
GP_DEF = $(FLOW_RESULTS)/3_3_place_gp.def
GP_NETLIST = $(FLOW_RESULTS)/3_3_place_gp.v

flow-gates: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_RESULTS)/flow_settings.stamp
	$(FLOW_MAKE) SDC_FILE=$(abspath $(FLOW_SDC)) $(GP_ODB)
	$(MAKE) --no-print-directory PLACED_ODB=$(GP_ODB) PLACED_DEF=$(GP_DEF) PLACED_NETLIST=$(GP_NETLIST) $(GP_DEF)
	mkdir -p $(CHECKS_DIR)
	LAYOUT_ODB=$(GP_ODB) GATE_SDC=$(FLOW_SDC) GATE_MUTATION=$(GATE_MUTATION) GATE_LIBS="$(SLOW_LIBS)" \
		PLATFORM_DIR=$(KIT_DIR) CHECKS_DIR=$(CHECKS_DIR) \
		$(LAYOUT_TOOL) -exit flow/checks/flow_gates.tcl > $(CHECKS_DIR)/flow_gates.log 2>&1; \
		status=$$?; grep -E "^(PASS|FAIL)|^flow gates|rror" $(CHECKS_DIR)/flow_gates.log; exit $$status

# constraint gaps put in on purpose must fail the gates
flow-gates-negative: $(GP_ODB)
	if $(MAKE) --no-print-directory flow-gates GATE_MUTATION=tests/cases/sdc_gaps.tcl CHECKS_DIR=$(CHECKS_DIR)/negative; then \
		echo "the constraint gaps passed the flow gates"; exit 1; fi
	grep "^FAIL sdc_matches" $(CHECKS_DIR)/negative/flow_gates.log
	grep "^FAIL constrained" $(CHECKS_DIR)/negative/flow_gates.log

cts: place
	$(FLOW_MAKE) SDC_FILE=$(abspath $(FLOW_SDC)) cts

grt: cts
	$(FLOW_MAKE) SDC_FILE=$(abspath $(FLOW_SDC)) $(FLOW_RESULTS)/5_1_grt.odb

route: grt
	$(FLOW_MAKE) SDC_FILE=$(abspath $(FLOW_SDC)) route

# The stock final stage deletes every routing blockage before it writes its DEF, so the DEF
# that sign-off and the checks read is written again from the final database, with the
# reserved M7 tracks. The GDS has no blockage layer, so it is the same for either.
FINAL_DEF = $(FLOW_RESULTS)/6_final_reserved.def

final: route
	$(FLOW_MAKE) SDC_FILE=$(abspath $(FLOW_SDC)) finish
	$(MAKE) --no-print-directory PLACED_ODB=$(FLOW_RESULTS)/6_final.odb PLACED_DEF=$(FINAL_DEF) \
		PLACED_NETLIST=$(FLOW_RESULTS)/6_final_reserved.v $(FINAL_DEF)

# clock insertion and skew at the three corners, one corner a session; with TREE_SLEW_LIMIT_PS
# given, a corner fails where any pin of the tree is slower than that, or where a macro clock pin
# has no arrival, and the others still run
CLOCK_ODB ?= $(FLOW_RESULTS)/4_cts.odb

clock-report: $(CLOCK_ODB)
	mkdir -p $(CHECKS_DIR)
	for corner in slow typical fast; do \
		case $$corner in slow) libs="$(SLOW_LIBS)";; typical) libs="$(TYPICAL_LIBS)";; fast) libs="$(FAST_LIBS)";; esac; \
		rm -f $(CHECKS_DIR)/clock_tree_$$corner.txt; \
		CORNER=$$corner CORNER_LIBS="$$libs" LAYOUT_ODB=$< CLOCK_SDC=$(FLOW_SDC) PLATFORM_DIR=$(KIT_DIR) \
		FLOW_SCRIPTS=flow/scripts CLOCK_REPORT=$(CHECKS_DIR)/clock_tree_$$corner.txt TREE_SLEW_LIMIT_PS=$(TREE_SLEW_LIMIT_PS) \
		$(LAYOUT_TOOL) -exit flow/checks/clock_tree.tcl > $(CHECKS_DIR)/clock_tree_$$corner.log 2>&1 || \
		grep -qs -e '^FAIL tree_slew' -e '^FAIL macro_clock' $(CHECKS_DIR)/clock_tree_$$corner.txt || exit 1; \
	done
	cat $(CHECKS_DIR)/clock_tree_slow.txt; tail -n +2 $(CHECKS_DIR)/clock_tree_typical.txt; tail -n +2 $(CHECKS_DIR)/clock_tree_fast.txt
	! grep -q '^FAIL' $(CHECKS_DIR)/clock_tree_slow.txt $(CHECKS_DIR)/clock_tree_typical.txt $(CHECKS_DIR)/clock_tree_fast.txt

picture: $(PLACED_DEF)
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$(CURDIR)/doc/images/placed.png \
		openroad -no_init -exit flow/scripts/picture.tcl

# pictures of the final layout: the routed block, the global-route overflow and the sign-off drop map
MAPS_DIR ?= doc/images

pictures-final:
	mkdir -p $(MAPS_DIR)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_DEF) LAYOUT_IMAGE=$(abspath $(MAPS_DIR))/routed.png \
		openroad -no_init -exit flow/scripts/picture.tcl
	python3 flow/scripts/layout_maps.py congestion $(FLOW_REPORTS)/congestion.rpt $(FINAL_DEF) $(MAPS_DIR)/congestion.png
	python3 flow/scripts/layout_maps.py ir build/signoff/tellin_cpe/ir/VDD.voltage.csv 0.7 $(FINAL_DEF) $(MAPS_DIR)/ir_vdd.png
	python3 flow/scripts/layout_maps.py ir build/signoff/tellin_cpe/ir/VSS.voltage.csv 0 $(FINAL_DEF) $(MAPS_DIR)/ir_vss.png

# M8, V8 and M9 of the frozen block's final GDS where the first M9 strap over the park
# descriptors' register file ends on the core's south edge
supply-picture:
	$(or $(PYTHON_EXE),python3) flow/scripts/supply_picture.py $(FLOW_RESULTS)/6_final.gds tellin_cpe \
		63.2 1.95 65.2 2.75 doc/images/supply_south_edge.png

FLOORPLAN_DEF ?= $(PLACED_DEF)
FLOORPLAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt
FLOORPLAN_UTILIZATION_LIMIT ?= 60
FLOORPLAN_SETTINGS = flow/config.mk $(filter-out flow/config.mk,$(FLOW_CONFIG))
FLOORPLAN_CHECK = LAYOUT_DEF=$(FLOORPLAN_DEF) FLOW_CONFIG="$(FLOORPLAN_SETTINGS)" UTILIZATION_LIMIT=$(FLOORPLAN_UTILIZATION_LIMIT) \
	SCAN_CHAINS=$(FLOORPLAN_CHAINS) openroad -no_init -exit flow/checks/floorplan_targets.tcl

check-floorplan: $(filter-out $(FINAL_DEF) $(ECO_FINAL_DEF),$(FLOORPLAN_DEF)) $(FLOORPLAN_CHAINS)
	mkdir -p $(CHECKS_DIR)
	CHECK_REPORT=$(CHECKS_DIR)/floorplan_targets.txt $(FLOORPLAN_CHECK)

# a macro flipped on purpose must fail the check
check-floorplan-negative: $(filter-out $(FINAL_DEF) $(ECO_FINAL_DEF),$(FLOORPLAN_DEF))
	mkdir -p $(CHECKS_DIR)
	if CHECK_REPORT=$(CHECKS_DIR)/floorplan_flipped.txt CHECK_MUTATION=tests/cases/floorplan_flipped_macro.tcl \
		$(FLOORPLAN_CHECK) > $(CHECKS_DIR)/floorplan_flipped.log 2>&1; then \
		echo "the flipped macro passed the floorplan check"; exit 1; fi
	grep "^FAIL orientation" $(CHECKS_DIR)/floorplan_flipped.txt

.PHONY: check-floorplan-utilization-negative check-floorplan-settings-negative

# cells added until the core is filled two points over the level's limit must fail the utilization
check-floorplan-utilization-negative: $(filter-out $(FINAL_DEF) $(ECO_FINAL_DEF),$(FLOORPLAN_DEF))
	mkdir -p $(CHECKS_DIR)
	if CHECK_REPORT=$(CHECKS_DIR)/floorplan_filled.txt CHECK_MUTATION=tests/cases/floorplan_added_cells.tcl \
		$(FLOORPLAN_CHECK) > $(CHECKS_DIR)/floorplan_filled.log 2>&1; then \
		echo "the filled core passed the floorplan check"; exit 1; fi
	grep "^FAIL utilization .*limit $(FLOORPLAN_UTILIZATION_LIMIT)%)$$" $(CHECKS_DIR)/floorplan_filled.txt

# the level's settings with signal routing raised to M8, read after its own file, must fail the layer
check-floorplan-settings-negative: override FLOORPLAN_SETTINGS += tests/cases/floorplan_raised_layer.mk
check-floorplan-settings-negative: $(filter-out $(FINAL_DEF) $(ECO_FINAL_DEF),$(FLOORPLAN_DEF))
	mkdir -p $(CHECKS_DIR)
	if CHECK_REPORT=$(CHECKS_DIR)/floorplan_raised.txt $(FLOORPLAN_CHECK) > $(CHECKS_DIR)/floorplan_raised.log 2>&1; then \
		echo "the raised signal layer passed the floorplan check"; exit 1; fi
	grep "^FAIL max_signal_layer *MAX_ROUTING_LAYER M8$$" $(CHECKS_DIR)/floorplan_raised.txt

# core size from the synthesized area: cells and macros at 50% of the core, 1.5 wide to 1 tall
MACRO_AREA_UM2 = 19080
floorplan-size: $(SYNTH_DIR)/cell_count.txt
	@awk -v macros=$(MACRO_AREA_UM2) '$$1 == "cell_area_um2" { core = ($$2 + macros) / 0.5; \
	width = sqrt(1.5 * core); printf "cells %.0f um2, macros %d um2: core %.0f um2, %.1f x %.1f um\n", \
	$$2, macros, core, width, width / 1.5 }' $<

# constraints held to the specification's limits on the placed layout, and on the synthesized netlist
EARLY_DEF ?= $(GP_DEF)
EARLY_CONFIG ?= signoff/tellin_cpe.toml

.PHONY: early early-synth

early:
	test -f $(EARLY_DEF) || { echo "$(EARLY_DEF) is missing: run make flow-gates"; exit 1; }
	signoff run $(EARLY_CONFIG) --early $(EARLY_DEF)

early-synth: $(SYNTH_NETLIST)
	signoff run $(EARLY_CONFIG) --early $(SYNTH_NETLIST)

# whole sign-off: the flow to GDS, the sign-off command, then the project's own checks on the final layout
FINAL_VIEWS = SCAN_NETLIST=$(FLOW_RESULTS)/6_final.v SCAN_CHAINS=$(FLOW_RESULTS)/scan_chains_cts.txt \
	FLOORPLAN_CHAINS=$(FLOW_RESULTS)/scan_chains_cts.txt VT_DEF=$(FINAL_DEF) FLOORPLAN_DEF=$(FINAL_DEF) \
	CLOCK_ODB=$(FLOW_RESULTS)/6_final.odb SUPPLY_GDS=$(FLOW_RESULTS)/6_final.gds
SIGNOFF_SUMMARY = $(CHECKS_DIR)/signoff_summary.txt
SIGNOFF_CHECKS = signoff-command check-scan check-xreset check-vt clock-report check-floorplan check-short-edges \
	check-short-edges-negative

.PHONY: signoff-command

# SIGNOFF OPEN exits 0, but only SIGNOFF PASS signs the design off
signoff-command:
	signoff run signoff/tellin_cpe.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS)
	grep -q '"verdict": "PASS"' build/signoff/tellin_cpe/report.json

# every check runs even after a failure, and the summary fails if any did. A failed check that
# signoff/pending lists as an open item of the level (compact:check-overflow, say) is OPEN instead,
# which leaves that level not signed off.
define run_checks
	@for check in $(2); do \
		echo "running $$check ($(1))"; \
		if $(MAKE) --no-print-directory $$check $(3) > $(CHECKS_DIR)/$(1)_$$check.log 2>&1; \
		then result=PASS; \
		elif grep -qs "^$(patsubst tellin_cpe_%,%,$(1)):$$check[[:space:]]" signoff/pending; then result=OPEN; \
		else result=FAIL; fi; \
		echo "$$result $(1) $$check" >> $(SIGNOFF_SUMMARY); \
		grep -E '^(PASS|FAIL|SIGNOFF)' $(CHECKS_DIR)/$(1)_$$check.log | tail -n 12; \
	done
endef

# The frozen block, the late change on its layout and the metal revision on that run in one lane,
# the compact derivative, the wide-memory derivative and then the 1 GHz speed grade in the other,
# side by side as shell jobs, each sign-off run with SIGNOFF_RUN_JOBS checks at a time. The grade's frozen check compares it with
# the metal revision's final DEF, so its checks wait for the first lane to have built that layout
# (or to have stopped). The RTL copies that both lanes read are made first.
SIGNOFF_RUN_JOBS ?= 7
METAL_BUILT = $(CHECKS_DIR)/metal_layout.done

.PHONY: signoff-released signoff-derived

signoff:
	mkdir -p $(CHECKS_DIR)
	rm -f $(SIGNOFF_SUMMARY) $(METAL_BUILT)
	$(MAKE) --no-print-directory grade-sources compact-synth wide-synth
	@$(MAKE) --no-print-directory signoff-derived > $(CHECKS_DIR)/signoff_derived.log 2>&1 & derived=$$!; \
	$(MAKE) --no-print-directory signoff-released; released=$$?; touch $(METAL_BUILT); \
	wait $$derived; derived_status=$$?; \
	echo "compact and wide derivatives and speed grade ($(CHECKS_DIR)/signoff_derived.log):"; \
	cat $(CHECKS_DIR)/signoff_derived.log; \
	echo "signoff: released levels exit $$released, derivatives and grade exit $$derived_status"; \
	echo "sign-off summary"; cat $(SIGNOFF_SUMMARY); \
	test $$released -eq 0 && test $$derived_status -eq 0 && ! grep -q '^FAIL' $(SIGNOFF_SUMMARY)

signoff-released:
	$(MAKE) --no-print-directory final
	$(call run_checks,tellin_cpe,$(SIGNOFF_CHECKS),$(FINAL_VIEWS))
	$(MAKE) --no-print-directory eco-layout
	$(call run_checks,tellin_cpe_eco,$(ECO_SIGNOFF_CHECKS),$(ECO_VIEWS))
	$(MAKE) --no-print-directory metal-layout
	touch $(METAL_BUILT)
	$(call run_checks,tellin_cpe_metal,$(METAL_SIGNOFF_CHECKS),$(METAL_VIEWS))

signoff-derived:
	$(MAKE) --no-print-directory compact-final
	$(call run_checks,tellin_cpe_compact,$(COMPACT_SIGNOFF_CHECKS),$(COMPACT_VIEWS))
	$(MAKE) --no-print-directory wide-final
	$(call run_checks,tellin_cpe_wide,$(WIDE_SIGNOFF_CHECKS),$(WIDE_VIEWS))
	$(MAKE) --no-print-directory grade-final
	until test -f $(METAL_BUILT); do sleep 30; done
	$(call run_checks,tellin_cpe_1ghz,$(GRADE_SIGNOFF_CHECKS),$(GRADE_VIEWS))

# late change as an ECO on the signed-off layout: the changed RTL is synthesized, brought to the
# frozen scan form, and the frozen final database takes it on in the eco region
ECO_RESULTS = $(FLOW_WORK)/results/asap7/tellin_cpe/eco
ECO_LOGS = $(FLOW_WORK)/logs/asap7/tellin_cpe/eco
ECO_TARGET = build/eco/target/tellin_cpe.v
ECO_FINAL_DEF = $(ECO_RESULTS)/6_final_reserved.def

.PHONY: eco-target eco-layout

eco-target: eco-synth $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(dir $(ECO_TARGET))
	CORNER_LIBS="$(SLOW_LIBS)" ECO_SYNTH_NETLIST=build/eco/synth/tellin_cpe.v \
		FROZEN_CHAINS=$(FLOW_RESULTS)/scan_chains_cts.txt ECO_TARGET_NETLIST=$(ECO_TARGET) \
		ECO_CHAINS=$(dir $(ECO_TARGET))scan_chains.txt \
		$(LAYOUT_TOOL) -exit flow/scripts/eco_target.tcl > $(dir $(ECO_TARGET))/target.log 2>&1 \
		|| { tail -20 $(dir $(ECO_TARGET))/target.log; exit 1; }
	grep FLW-0980 $(dir $(ECO_TARGET))/target.log

eco-layout: eco-target
	rm -rf $(ECO_RESULTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(dir $(ECO_TARGET))scan_chains.txt $(ECO_RESULTS)/scan_chains_eco.txt
	$(FLOW_MAKE) FLOW_VARIANT=eco SDC_FILE=$(abspath $(FLOW_SDC)) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_stage.tcl \
		RUN_LOG_NAME_STEM=6_0_eco ECO_TARGET_NETLIST=$(abspath $(ECO_TARGET)) run
	grep -E "FLW-098[34]|ECO-002" $(ECO_LOGS)/6_0_eco.log
	$(FLOW_MAKE) FLOW_VARIANT=eco SDC_FILE=$(abspath $(FLOW_SDC)) do-6_final.sdc do-6_report do-gds
	$(MAKE) --no-print-directory PLACED_ODB=$(ECO_RESULTS)/6_final.odb PLACED_DEF=$(ECO_FINAL_DEF) \
		PLACED_NETLIST=$(ECO_RESULTS)/6_final_reserved.v $(ECO_FINAL_DEF)

# sign-off of the changed design and the project's checks on its layout
ECO_VIEWS = SCAN_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_CHAINS=$(ECO_RESULTS)/scan_chains_eco.txt \
	FLOORPLAN_CHAINS=$(ECO_RESULTS)/scan_chains_eco.txt VT_DEF=$(ECO_FINAL_DEF) FLOORPLAN_DEF=$(ECO_FINAL_DEF) \
	CLOCK_ODB=$(ECO_RESULTS)/6_final.odb RTL_FILES="$$(echo build/eco/src/rtl/*.sv)" CHECKS_DIR=$(CHECKS_DIR)/eco \
	SUPPLY_GDS=$(ECO_RESULTS)/6_final.gds
# the views first, because sign-off compares the committed ones with them
ECO_SIGNOFF_CHECKS = handoff-eco check-handoff-sdc check-handoff-sdc-negative signoff-command-eco check-scan check-xreset check-vt clock-report check-floorplan \
	check-eco-count check-eco-count-negative check-lef check-lef-negative check-liberty check-short-edges check-short-edges-negative

.PHONY: signoff-command-eco

signoff-command-eco:
	signoff run signoff/tellin_cpe_eco.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS)
	grep -q '"verdict": "PASS"' build/signoff/tellin_cpe_eco/report.json

# metal revision, laid out afresh from its own netlist with the released block's settings and its
# port buffers held from repair
METAL_RESULTS = $(FLOW_WORK)/results/asap7/tellin_cpe/metal
METAL_FINAL_DEF = $(METAL_RESULTS)/6_final_reserved.def
METAL_FLOW = FLOW_VARIANT=metal FLOW_CONFIG=eco/metal/config.mk FLOW_NETLIST=build/metal/synth/tellin_cpe.v \
	SYNTH_DIR=build/metal/synth CHECKS_DIR=$(CHECKS_DIR)/metal

.PHONY: metal-layout

metal-layout: metal-synth
	$(MAKE) --no-print-directory final $(METAL_FLOW)

# global-route overflow of the released and the metal layout, with the flow's settings
.PHONY: metal-overflow

metal-overflow:
	mkdir -p $(CHECKS_DIR)
	for level in eco metal; do \
		LAYOUT_ODB=$(FLOW_WORK)/results/asap7/tellin_cpe/$$level/6_final.odb FLOW_SCRIPTS=flow/scripts THREADS=$(THREADS) \
		MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
		OVERFLOW_GUIDES=$(CHECKS_DIR)/overflow_$$level.guide \
		$(LAYOUT_TOOL) -exit flow/scripts/route_overflow.tcl > $(CHECKS_DIR)/overflow_$$level.log 2>&1 || exit 1; \
		echo "$$level: $$(grep 'GRT-9038\] Overflow:' $(CHECKS_DIR)/overflow_$$level.log | tail -n 1)"; \
	done | tee $(CHECKS_DIR)/overflow.txt
	test $$(grep -c 'Overflow:' $(CHECKS_DIR)/overflow.txt) -eq 2

# sign-off of the metal revision and the project's checks on its layout
METAL_VIEWS = $(METAL_FLOW) SCAN_NETLIST=$(METAL_RESULTS)/6_final.v SCAN_CHAINS=$(METAL_RESULTS)/scan_chains_cts.txt \
	FLOORPLAN_CHAINS=$(METAL_RESULTS)/scan_chains_cts.txt VT_DEF=$(METAL_FINAL_DEF) FLOORPLAN_DEF=$(METAL_FINAL_DEF) \
	CLOCK_ODB=$(METAL_RESULTS)/6_final.odb RTL_FILES="$$(echo build/metal/src/rtl/*.sv)" \
	HANDOFF_DIR=build/handoff_metal HANDOFF_RESULTS=$(METAL_RESULTS) SUPPLY_GDS=$(METAL_RESULTS)/6_final.gds
METAL_SIGNOFF_CHECKS = handoff-metal check-handoff-sdc check-handoff-sdc-negative signoff-command-metal check-scan \
	check-xreset check-vt clock-report check-floorplan check-lef check-lef-negative check-liberty metal-overflow \
	metal-sim-eco check-short-edges check-short-edges-negative

.PHONY: signoff-command-metal

signoff-command-metal:
	$(MAKE) --no-print-directory metal-synth
	signoff run signoff/tellin_cpe_metal.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS)
	grep -q '"verdict": "PASS"' build/signoff/tellin_cpe_metal/report.json

