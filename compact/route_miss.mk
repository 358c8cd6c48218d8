# failing case of the post-route ECO: the compact's routed database under a shorter core clock and a
# tighter slew limit, taken through the post-route stage and its ECO rounds

# The clock is 100 ps short of the specification's, which leaves func SS some tens of ps short on
# the longest paths, and the slew limit is below what the longest signal nets of the layout reach.
ROUTE_MISS_PERIOD = 1011
ROUTE_MISS_MAX_TRANSITION = 200
ROUTE_MISS_DIR = build/route_miss
ROUTE_MISS_CONSTRAINTS = $(ROUTE_MISS_DIR)/constraints
ROUTE_MISS_FLOW = $(COMPACT_FLOW) FLOW_WORK=$(CURDIR)/$(ROUTE_MISS_DIR)/flow \
	ROUTE_MISS_SOURCE=$(COMPACT_RESULTS) ROUTE_MISS_SOURCE_REPORTS=$(COMPACT_REPORTS)
ROUTE_MISS_VERDICT = $(ROUTE_MISS_DIR)/route_eco_miss.txt
ROUTE_MISS_ROUNDS = $(ROUTE_MISS_DIR)/route_eco_rounds.txt

.PHONY: route-eco-miss route-eco-miss-stage route-eco-miss-verdict route-eco-miss-negative

# a copy of the routed database in the case's own results folder, so that nothing of the compact's
# own results is written; the verdict is on the last round that the stage ran
route-eco-miss:
	$(MAKE) --no-print-directory route-eco-miss-stage $(ROUTE_MISS_FLOW)
	@last=$$(tail -1 $(ROUTE_MISS_ROUNDS) | cut -d' ' -f2); \
	$(MAKE) --no-print-directory route-eco-miss-verdict ROUTE_MISS_BEFORE=$(ROUTE_MISS_DIR)/5_route_timing.txt \
		ROUTE_MISS_AFTER=$(ROUTE_MISS_DIR)/$${last}_timing.txt \
		ROUTE_MISS_DRC=$(ROUTE_MISS_DIR)/flow/reports/asap7/tellin_cpe/$(COMPACT_VARIANT)/$${last}_drc.rpt \
		ROUTE_MISS_DRC_BEFORE=$(ROUTE_MISS_DIR)/5_route_drc.rpt

# The flow's SDC and both modes' constraints take the shorter period and the slew limit. Each edit
# is checked, so that a changed line in the constraints cannot leave the case at the released target.
# The post-route stage then runs as route-final runs it, up to its last ECO round, on the case's
# constraints.
route-eco-miss-stage:
	@case $(FLOW_RESULTS) in $(CURDIR)/$(ROUTE_MISS_DIR)/*) ;; \
		*) echo "FAIL route_eco_miss: results folder $(FLOW_RESULTS) is not the case's own"; exit 1;; esac
	@for file in $(ROUTE_MISS_SOURCE)/5_route.odb $(ROUTE_MISS_SOURCE)/5_route.sdc $(ROUTE_MISS_SOURCE_REPORTS)/5_route_drc.rpt; do \
		test -f $$file || { echo "FAIL route_eco_miss: $$file is missing"; exit 1; }; done
	rm -rf $(FLOW_RESULTS)/*.odb $(FLOW_RESULTS)/*.spef $(FLOW_RESULTS)/*.sdc $(FLOW_RESULTS)/*.stamp $(FLOW_LOGS) $(FLOW_REPORTS) \
		$(ROUTE_MISS_CONSTRAINTS) $(ROUTE_MISS_DIR)/*.txt $(ROUTE_MISS_DIR)/*.rpt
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
	$(MAKE) --no-print-directory route-eco-timing ROUTE_CONSTRAINTS=$(ROUTE_MISS_CONSTRAINTS)
	@test -s $(ROUTE_ECO_LOG) || { echo "FAIL route_eco_miss: the stage logged no ECO round"; exit 1; }
	cp $(ROUTE_ECO_LOG) $(ROUTE_MISS_ROUNDS)
	@for stem in $$(cut -d' ' -f2 $(ROUTE_MISS_ROUNDS)); do \
		echo "$$stem"; grep -E "FLW-099[6-9]|RSZ-00(3[4-9]|4[0-9]|5[0-9])" $(FLOW_LOGS)/$$stem.log; \
	done > $(ROUTE_MISS_DIR)/route_eco_messages.txt; cat $(ROUTE_MISS_DIR)/route_eco_messages.txt

# One line per mode and corner for the routed database and each round: setup WNS, TNS and
# endpoints under 0, hold and endpoints under the margin, slew, capacitance and fanout misses.
	@for stem in 5_route $$(cut -d' ' -f2 $(ROUTE_MISS_ROUNDS)); do \
		for mode in $(ROUTE_MODES); do for corner in $(ROUTE_CORNERS); do \
			awk -v mode=$$mode -v corner=$$corner '$$1 == "setup" { wns = $$2 } $$1 == "hold" { hold = $$2 } \
			$$1 == "setup_miss" { tns += $$3 } \
			$$1 == "counts" { printf "%-6s %-8s %9s %10.1f %6d %8s %5d %5d %5d %5d\n", mode, corner, wns, tns, $$5, hold, $$3, \
				$$7, $$9, $$11; found = 1 } \
			END { exit !found }' $(FLOW_REPORTS)/$${stem}_timing_$${mode}_$${corner}.txt \
			|| { echo "FAIL route_eco_miss: no figures for $$stem $$mode $$corner"; exit 1; }; \
		done; done > $(ROUTE_MISS_DIR)/$${stem}_timing.body || exit 1; \
		{ printf "%-6s %-8s %9s %10s %6s %8s %5s %5s %5s %5s\n" mode corner wns_ps tns_ps setup hold_ps hold slew cap fanout; \
			cat $(ROUTE_MISS_DIR)/$${stem}_timing.body; } > $(ROUTE_MISS_DIR)/$${stem}_timing.txt; \
		rm $(ROUTE_MISS_DIR)/$${stem}_timing.body; \
		echo "$$stem at $(ROUTE_MISS_PERIOD) ps and $(ROUTE_MISS_MAX_TRANSITION) ps of slew"; cat $(ROUTE_MISS_DIR)/$${stem}_timing.txt; \
	done
	@whole=$$(( $$(date +%s) - $$(cat $(ROUTE_MISS_DIR)/start.time) )); \
	echo "$$(wc -l < $(ROUTE_MISS_ROUNDS)) ECO rounds, whole case $$whole s at $(THREADS) threads" | tee $(ROUTE_MISS_DIR)/run_time.txt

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
