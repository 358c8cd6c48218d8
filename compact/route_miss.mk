# failing case of the post-route ECO: the compact's routed database under a shorter core clock and a
# tighter slew limit, timed, mended by the stage's own ECO round, routed and timed again

# The clock is 100 ps short of the specification's, which leaves func SS some tens of ps short on
# the longest paths, and the slew limit is below what the longest signal nets of the layout reach.
ROUTE_MISS_PERIOD = 1011
ROUTE_MISS_MAX_TRANSITION = 200
ROUTE_MISS_DIR = build/route_miss
ROUTE_MISS_CONSTRAINTS = $(ROUTE_MISS_DIR)/constraints
ROUTE_MISS_FLOW = $(COMPACT_FLOW) FLOW_WORK=$(CURDIR)/$(ROUTE_MISS_DIR)/flow \
	ROUTE_MISS_SOURCE=$(COMPACT_RESULTS) ROUTE_MISS_SOURCE_REPORTS=$(COMPACT_REPORTS)
ROUTE_MISS_VERDICT = $(ROUTE_MISS_DIR)/route_eco_miss.txt
ROUTE_MISS_ECO_SCRIPT = compact/route_eco.tcl

.PHONY: route-eco-miss route-eco-miss-stage route-eco-miss-verdict route-eco-miss-negative

# a copy of the routed database in the case's own results folder, so that nothing of the compact's
# own results is written
route-eco-miss:
	$(MAKE) --no-print-directory route-eco-miss-stage $(ROUTE_MISS_FLOW)
	$(MAKE) --no-print-directory route-eco-miss-verdict ROUTE_MISS_BEFORE=$(ROUTE_MISS_DIR)/5_route_timing.txt \
		ROUTE_MISS_AFTER=$(ROUTE_MISS_DIR)/5_5_route_eco_timing.txt \
		ROUTE_MISS_DRC=$(ROUTE_MISS_DIR)/flow/reports/asap7/tellin_cpe/$(COMPACT_VARIANT)/5_5_route_eco_drc.rpt \
		ROUTE_MISS_DRC_BEFORE=$(ROUTE_MISS_DIR)/5_route_drc.rpt

# $(1) the database's stem. Timing as the post-route stage does it, with the case's constraints, and
# one line per mode and corner: setup WNS, TNS and endpoints under 0, hold and endpoints under the
# margin, slew, capacitance and fanout misses.
define route_miss_timing
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	ROUTE_ODB=$(FLOW_RESULTS)/$(1).odb ROUTE_SPEF=$(FLOW_RESULTS)/$(1).spef PLATFORM_DIR=$(KIT_DIR) \
		RCX_RULES=$(KIT_DIR)/rcx_patterns.rules \
		$(LAYOUT_TOOL) -threads $(THREADS) -exit compact/route_extract.tcl > $(FLOW_LOGS)/$(1)_extract.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/$(1)_extract.log; exit 1; }
	@for mode in $(ROUTE_MODES); do for corner in $(ROUTE_CORNERS); do echo $$mode $$corner; done; done | \
	xargs -P $(THREADS) -L 1 sh -c 'case $$1 in slow) libs="$(call route_corner_libs,SS)";; \
		typical) libs="$(call route_corner_libs,TT)";; fast) libs="$(call route_corner_libs,FF)";; esac; \
		CORNER=$$1 MODE=$$0 MODE_SDC=$(ROUTE_MISS_CONSTRAINTS)/$$0.sdc CORNER_LIBS="$$libs" \
		ROUTE_ODB=$(FLOW_RESULTS)/$(1).odb ROUTE_PARASITICS=$(FLOW_RESULTS)/$(1).spef \
		ROUTE_HOLD_MARGIN=$(ROUTE_HOLD_MARGIN) FLOW_SCRIPTS=flow/scripts \
		TIMING_REPORT=$(FLOW_REPORTS)/$(1)_timing_$$0_$$1.txt \
		$(LAYOUT_TOOL) -threads 1 -exit compact/route_timing.tcl > $(FLOW_LOGS)/$(1)_timing_$$0_$$1.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/$(1)_timing_$$0_$$1.log; exit 1; }'
	@for mode in $(ROUTE_MODES); do for corner in $(ROUTE_CORNERS); do \
		awk -v mode=$$mode -v corner=$$corner '$$1 == "setup" { wns = $$2 } $$1 == "hold" { hold = $$2 } \
		$$1 == "setup_miss" { tns += $$3 } \
		$$1 == "counts" { printf "%-6s %-8s %9s %10.1f %6d %8s %5d %5d %5d %5d\n", mode, corner, wns, tns, $$5, hold, $$3, \
			$$7, $$9, $$11; found = 1 } \
		END { exit !found }' $(FLOW_REPORTS)/$(1)_timing_$${mode}_$${corner}.txt \
		|| { echo "FAIL route_eco_miss: no figures for $(1) $$mode $$corner"; exit 1; }; \
	done; done > $(ROUTE_MISS_DIR)/$(1)_timing.body
	@{ printf "%-6s %-8s %9s %10s %6s %8s %5s %5s %5s %5s\n" mode corner wns_ps tns_ps setup hold_ps hold slew cap fanout; \
		cat $(ROUTE_MISS_DIR)/$(1)_timing.body; } > $(ROUTE_MISS_DIR)/$(1)_timing.txt
	@rm $(ROUTE_MISS_DIR)/$(1)_timing.body
	@echo "$(1) at $(ROUTE_MISS_PERIOD) ps and $(ROUTE_MISS_MAX_TRANSITION) ps of slew"; cat $(ROUTE_MISS_DIR)/$(1)_timing.txt
endef

ROUTE_MISS_TIMING_REPORTS = $(foreach mode,$(ROUTE_MODES),$(foreach corner,$(ROUTE_CORNERS),$(FLOW_REPORTS)/5_route_timing_$(mode)_$(corner).txt))

# The flow's SDC and both modes' constraints take the shorter period and the slew limit. Each edit
# is checked, so that a changed line in the constraints cannot leave the case at the released target.
route-eco-miss-stage:
	@case $(FLOW_RESULTS) in $(CURDIR)/$(ROUTE_MISS_DIR)/*) ;; \
		*) echo "FAIL route_eco_miss: results folder $(FLOW_RESULTS) is not the case's own"; exit 1;; esac
	@$(MAKE) --no-print-directory $(ROUTE_SEQ_LIBS)
	@for file in $(ROUTE_MISS_SOURCE)/5_route.odb $(ROUTE_MISS_SOURCE)/5_route.sdc $(ROUTE_MISS_SOURCE_REPORTS)/5_route_drc.rpt; do \
		test -f $$file || { echo "FAIL route_eco_miss: $$file is missing"; exit 1; }; done
	rm -rf $(FLOW_RESULTS)/*.odb $(FLOW_RESULTS)/*.spef $(FLOW_RESULTS)/*.sdc $(FLOW_LOGS) $(FLOW_REPORTS) $(ROUTE_MISS_CONSTRAINTS) \
		$(ROUTE_MISS_DIR)/*.txt $(ROUTE_MISS_DIR)/*.rpt
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS) $(ROUTE_MISS_CONSTRAINTS)
	@date +%s > $(ROUTE_MISS_DIR)/start.time
	cp $(ROUTE_MISS_SOURCE)/5_route.odb $(FLOW_RESULTS)/5_route.odb
	cp $(ROUTE_MISS_SOURCE_REPORTS)/5_route_drc.rpt $(ROUTE_MISS_DIR)/5_route_drc.rpt
	sed 's/^create_clock -name clk -period 1111\.0000 /create_clock -name clk -period $(ROUTE_MISS_PERIOD) /' \
		$(ROUTE_MISS_SOURCE)/5_route.sdc > $(FLOW_RESULTS)/5_route.sdc
	sed 's/^set clk_period 1111$$/set clk_period $(ROUTE_MISS_PERIOD)/' flow/constraints/func.sdc > $(ROUTE_MISS_CONSTRAINTS)/func.sdc
	cp flow/constraints/shift.sdc $(ROUTE_MISS_CONSTRAINTS)/shift.sdc
	for file in $(FLOW_RESULTS)/5_route.sdc $(ROUTE_MISS_CONSTRAINTS)/func.sdc $(ROUTE_MISS_CONSTRAINTS)/shift.sdc; do \
		printf '\nset_max_transition $(ROUTE_MISS_MAX_TRANSITION) [current_design]\n' >> $$file; done
	@test $$(grep -c '^create_clock -name clk -period $(ROUTE_MISS_PERIOD) ' $(FLOW_RESULTS)/5_route.sdc) -eq 1 \
		|| { echo "FAIL route_eco_miss: the flow's SDC keeps its clock period"; exit 1; }
	@test $$(grep -c '^set clk_period $(ROUTE_MISS_PERIOD)$$' $(ROUTE_MISS_CONSTRAINTS)/func.sdc) -eq 1 \
		|| { echo "FAIL route_eco_miss: the functional constraints keep their clock period"; exit 1; }
	$(call route_miss_timing,5_route)
	@date +%s > $(ROUTE_MISS_DIR)/eco_start.time
	$(FLOW_MAKE) SDC_FILE=$(abspath $(FLOW_SDC)) RUN_SCRIPT=$(abspath $(ROUTE_MISS_ECO_SCRIPT)) RUN_LOG_NAME_STEM=5_5_route_eco \
		ROUTE_TIMING_REPORTS="$(ROUTE_MISS_TIMING_REPORTS)" ROUTE_SPEF=$(FLOW_RESULTS)/5_route.spef \
		ROUTE_HOLD_MARGIN=$(ROUTE_HOLD_MARGIN) ROUTE_HOLD_SETUP_RESERVE=$(ROUTE_HOLD_SETUP_RESERVE) run > /dev/null \
		|| { tail -20 $(FLOW_LOGS)/5_5_route_eco.log; exit 1; }
	@date +%s > $(ROUTE_MISS_DIR)/eco_end.time
	@test -f $(FLOW_RESULTS)/5_5_route_eco.odb || { tail -20 $(FLOW_LOGS)/5_5_route_eco.log; \
		echo "FAIL route_eco_miss: the ECO wrote no database"; exit 1; }
	grep -E "FLW-099[6-9]|RSZ-00(3[4-9]|4[0-9]|5[0-9])" $(FLOW_LOGS)/5_5_route_eco.log > $(ROUTE_MISS_DIR)/route_eco_messages.txt; \
		cat $(ROUTE_MISS_DIR)/route_eco_messages.txt
	$(call route_miss_timing,5_5_route_eco)
	@eco=$$(( $$(cat $(ROUTE_MISS_DIR)/eco_end.time) - $$(cat $(ROUTE_MISS_DIR)/eco_start.time) )); \
	whole=$$(( $$(date +%s) - $$(cat $(ROUTE_MISS_DIR)/start.time) )); \
	echo "route eco $$eco s, whole case $$whole s at $(THREADS) threads" | tee $(ROUTE_MISS_DIR)/run_time.txt

# The case must miss before the ECO, or it tests nothing, and after the ECO no endpoint may miss
# setup, slew, capacitance, fanout or the hold margin at any corner of either mode. The router's
# violations after the ECO may be no more than the routed database's own, and none on a signal net.
route-eco-miss-verdict:
	@for file in $(ROUTE_MISS_BEFORE) $(ROUTE_MISS_AFTER) $(ROUTE_MISS_DRC) $(ROUTE_MISS_DRC_BEFORE); do \
		test -f $$file || { echo "FAIL route_eco_miss: $$file is missing"; exit 1; }; done
	@rm -f $(ROUTE_MISS_VERDICT)
	@for table in $(ROUTE_MISS_BEFORE) $(ROUTE_MISS_AFTER); do \
		test $$(awk 'NR > 1 && NF == 10' $$table | wc -l) -eq 6 || { echo "FAIL route_eco_miss: $$table has not six rows"; exit 1; }; done
	@awk 'NR > 1 { setup += $$5; slew += $$8 } END { printf "before: %d setup endpoints, %d slew misses\n", setup, slew; \
		exit !(setup > 0 && slew > 0) }' $(ROUTE_MISS_BEFORE) \
		|| { echo "FAIL route_eco_miss: the case misses no setup or no slew before the ECO"; exit 1; }
	@drc=$$(grep -c '^violation type' $(ROUTE_MISS_DRC)); drc_before=$$(grep -c '^violation type' $(ROUTE_MISS_DRC_BEFORE)); \
	signal=$$(grep 'srcs:' $(ROUTE_MISS_DRC) | tr ' \t' '\n\n' | grep '^net:' | grep -cv '^net:\(VDD\|VSS\)$$'); \
	awk -v drc=$$drc -v drc_before=$$drc_before -v signal=$$signal -v verdict=$(ROUTE_MISS_VERDICT) \
		'NR > 1 { rows++; if ($$5 > 0 || $$7 > 0 || $$8 > 0 || $$9 > 0 || $$10 > 0) { \
			printf "FAIL route_eco_miss: %s %s left with %d setup, %d hold, %d slew, %d capacitance and %d fanout misses\n", \
				$$1, $$2, $$5, $$7, $$8, $$9, $$10 > verdict; failed = 1 } } \
		END { printf "after: %d routing violations against %d before, %d on signal nets\n", drc, drc_before, signal; \
			if (drc > drc_before || signal > 0) { \
			printf "FAIL route_eco_miss: %d routing violations after the ECO against %d before, %d on signal nets\n", \
				drc, drc_before, signal > verdict; failed = 1 } \
			if (!failed) printf "PASS route_eco_miss: no miss left in %d modes and corners, %d routing violations against %d before\n", \
				rows, drc, drc_before > verdict; exit failed }' $(ROUTE_MISS_AFTER); \
	status=$$?; cat $(ROUTE_MISS_VERDICT); exit $$status

# an ECO that leaves a setup and a slew miss at func SS must fail
route-eco-miss-negative:
	@mkdir -p $(ROUTE_MISS_DIR)/negative
	@if $(MAKE) --no-print-directory route-eco-miss-verdict ROUTE_MISS_BEFORE=$(ROUTE_MISS_DIR)/5_route_timing.txt \
		ROUTE_MISS_AFTER=tests/cases/route_eco_misses_left.txt ROUTE_MISS_DRC=$(ROUTE_MISS_DIR)/5_route_drc.rpt \
		ROUTE_MISS_DRC_BEFORE=$(ROUTE_MISS_DIR)/5_route_drc.rpt ROUTE_MISS_VERDICT=$(ROUTE_MISS_DIR)/negative/verdict.txt \
		> $(ROUTE_MISS_DIR)/negative/verdict.log 2>&1; then \
		echo "FAIL route_eco_miss_negative: misses left after the ECO passed"; exit 1; fi
	@grep -q '^FAIL route_eco_miss: func slow left with 3 setup' $(ROUTE_MISS_DIR)/negative/verdict.txt \
		|| { cat $(ROUTE_MISS_DIR)/negative/verdict.log; echo "FAIL route_eco_miss_negative: the miss left was not named"; exit 1; }
	@echo "PASS route_eco_miss_negative: $$(cut -d' ' -f3- $(ROUTE_MISS_DIR)/negative/verdict.txt)"
