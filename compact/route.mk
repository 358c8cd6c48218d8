# route targets of the compact derivative

# post-route timing and ECO
# margins derived in the specification (Compact derivative, Post-route stage): the hold margin, and the
# setup slack at SS that an endpoint keeps to take a delay cell
ROUTE_HOLD_MARGIN = 5
ROUTE_HOLD_SETUP_RESERVE = 50
ROUTE_MODES = func shift
ROUTE_CORNERS = slow typical fast
ROUTE_LIBERTY = $(FLOW_RESULTS)/liberty
ROUTE_CONSTRAINTS = flow/constraints
ROUTE_FUNC_SDC ?= $(ROUTE_CONSTRAINTS)/func.sdc
ROUTE_SHIFT_SDC ?= $(ROUTE_CONSTRAINTS)/shift.sdc
ROUTE_SCRIPTS = compact/route_extract.tcl compact/route_timing.tcl $(ROUTE_FUNC_SDC) $(ROUTE_SHIFT_SDC)

# The kit's clock gates pass no edge in the timer while ENA or SE is held at 1 (the condition on
# their GCLK arcs), which leaves every gated register untimed in the shift mode. The stage reads
# copies of the sequential libraries without that condition, as sign-off does.
route_corner_libs = $(patsubst $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_%,$(ROUTE_LIBERTY)/asap7sc7p5t_SEQ_%,$(call corner_libs,$(1)))
ROUTE_SEQ_LIBS = $(filter $(ROUTE_LIBERTY)/%,$(foreach corner,SS TT FF,$(call route_corner_libs,$(corner))))

$(ROUTE_LIBERTY)/%.lib: $(KIT_DIR)/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# $(1) the database's stem in the results folder. The stage keeps a sum of its inputs and is skipped
# while they are unchanged. The sessions run THREADS at a time.
define route_timing
	@stamp="$$(cat $(FLOW_RESULTS)/$(1).odb $(ROUTE_SCRIPTS) $(ROUTE_SEQ_LIBS) | sha256sum | cut -d' ' -f1) $(ROUTE_HOLD_MARGIN)"; \
	if test -f $(FLOW_REPORTS)/$(1)_timing.txt && $(foreach report,$(call route_timing_reports,$(1)),test -f $(report) &&) \
		test "$$(cat $(FLOW_RESULTS)/$(1)_timing.stamp 2>/dev/null)" = "$$stamp"; then \
		echo "$(1): timing inputs unchanged"; exit 0; fi; \
	rm -f $(FLOW_RESULTS)/$(1)_timing.stamp $(FLOW_REPORTS)/$(1)_timing.txt; \
	mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS); \
	ROUTE_ODB=$(FLOW_RESULTS)/$(1).odb ROUTE_SPEF=$(FLOW_RESULTS)/$(1).spef PLATFORM_DIR=$(KIT_DIR) \
		RCX_RULES=$(KIT_DIR)/rcx_patterns.rules \
		$(LAYOUT_TOOL) -threads $(THREADS) -exit compact/route_extract.tcl > $(FLOW_LOGS)/$(1)_extract.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/$(1)_extract.log; exit 1; }; \
	for mode in $(ROUTE_MODES); do for corner in $(ROUTE_CORNERS); do echo $$mode $$corner; done; done | \
	xargs -P $(THREADS) -L 1 sh -c 'case $$1 in slow) libs="$(call route_corner_libs,SS)";; \
		typical) libs="$(call route_corner_libs,TT)";; fast) libs="$(call route_corner_libs,FF)";; esac; \
		case $$0 in func) sdc=$(ROUTE_FUNC_SDC);; *) sdc=$(ROUTE_SHIFT_SDC);; esac; \
		CORNER=$$1 MODE=$$0 MODE_SDC=$$sdc CORNER_LIBS="$$libs" ROUTE_ODB=$(FLOW_RESULTS)/$(1).odb \
		ROUTE_PARASITICS=$(FLOW_RESULTS)/$(1).spef ROUTE_HOLD_MARGIN=$(ROUTE_HOLD_MARGIN) FLOW_SCRIPTS=flow/scripts \
		TIMING_REPORT=$(FLOW_REPORTS)/$(1)_timing_$$0_$$1.txt \
		$(LAYOUT_TOOL) -threads 1 -exit compact/route_timing.tcl > $(FLOW_LOGS)/$(1)_timing_$$0_$$1.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/$(1)_timing_$$0_$$1.log; exit 1; }' || exit 1; \
	for mode in $(ROUTE_MODES); do for corner in $(ROUTE_CORNERS); do \
		awk -v mode=$$mode -v corner=$$corner '$$1 == "setup" { setup = $$2 } $$1 == "hold" { hold = $$2; end = $$3 } \
		$$1 == "counts" { printf "%-6s %-8s %9s %8s %5d %5d %5d %5d  %s\n", mode, corner, setup, hold, $$3, $$5, $$7, $$9, end; found = 1 } \
		END { exit !found }' $(FLOW_REPORTS)/$(1)_timing_$${mode}_$${corner}.txt || { echo "no figures for $$mode $$corner"; exit 1; }; \
	done; done > $(FLOW_REPORTS)/$(1)_timing.body; \
	{ printf "%-6s %-8s %9s %8s %5s %5s %5s %5s  %s\n" mode corner setup_ps hold_ps hold setup slew cap worst_hold_endpoint; \
		cat $(FLOW_REPORTS)/$(1)_timing.body; } > $(FLOW_REPORTS)/$(1)_timing.txt; \
	rm $(FLOW_REPORTS)/$(1)_timing.body; \
	echo "$$stamp" > $(FLOW_RESULTS)/$(1)_timing.stamp; \
	echo "$(1): timing on extracted parasitics, hold margin $(ROUTE_HOLD_MARGIN) ps"; cat $(FLOW_REPORTS)/$(1)_timing.txt
endef

route_timing_reports = $(foreach mode,$(ROUTE_MODES),$(foreach corner,$(ROUTE_CORNERS),$(FLOW_REPORTS)/$(1)_timing_$(mode)_$(corner).txt))

# $(1) a database's stem, which may be a shell variable. Exits 0 when its timing misses setup, the
# hold margin, slew, capacitance or fanout in any mode and corner, 1 when it misses nothing, and 2
# when a session's figures are missing.
route_misses = awk '$$1 == "counts" { rows++; misses += $$3 + $$5 + $$7 + $$9 + $$11 } \
	END { if (rows != $(words $(call route_timing_reports,x))) exit 2; exit !misses }' $(call route_timing_reports,$(1))

# ECO rounds. Round 1 writes 5_5_route_eco and round n 5_5_route_eco_n, each from the database of
# the round before. A further round runs only while the timing after the last one still misses.
ROUTE_ECO_ROUNDS = 3
ROUTE_ECO_SCRIPT = compact/route_eco.tcl
ROUTE_ECO_ROUND = 1
ROUTE_ECO_LOG = $(FLOW_REPORTS)/5_5_route_eco_rounds.txt
route_eco_stem = $(if $(filter 0,$(1)),5_route,5_5_route_eco$(if $(filter-out 1,$(1)),_$(1)))
ROUTE_ECO_STEMS = $(foreach round,$(shell seq $(ROUTE_ECO_ROUNDS)),$(call route_eco_stem,$(round)))
ROUTE_ECO_INPUT = $(call route_eco_stem,$(shell expr $(ROUTE_ECO_ROUND) - 1))
ROUTE_ECO_OUTPUT = $(call route_eco_stem,$(ROUTE_ECO_ROUND))

.PHONY: route-timing route-eco route-eco-round route-eco-timing route-post

route-timing: $(ROUTE_SEQ_LIBS)
	$(call route_timing,5_route)

# one round through the stock flow's run target, then its timing
route-eco-round:
	@stamp="$$(cat $(FLOW_RESULTS)/$(ROUTE_ECO_INPUT).odb $(FLOW_RESULTS)/$(ROUTE_ECO_INPUT)_timing.stamp $(ROUTE_ECO_SCRIPT) \
		$(FLOW_CONFIG) | sha256sum | cut -d' ' -f1) $(ROUTE_HOLD_SETUP_RESERVE)"; \
	if test -f $(FLOW_RESULTS)/$(ROUTE_ECO_OUTPUT).odb && test "$$(cat $(FLOW_RESULTS)/$(ROUTE_ECO_OUTPUT).stamp 2>/dev/null)" = "$$stamp"; then \
		echo "$(ROUTE_ECO_OUTPUT): inputs unchanged"; exit 0; fi; \
	rm -f $(FLOW_RESULTS)/$(ROUTE_ECO_OUTPUT).odb $(FLOW_RESULTS)/$(ROUTE_ECO_OUTPUT).stamp; \
	$(FLOW_MAKE) SDC_FILE=$(abspath $(FLOW_SDC)) RUN_SCRIPT=$(abspath $(ROUTE_ECO_SCRIPT)) RUN_LOG_NAME_STEM=$(ROUTE_ECO_OUTPUT) \
		ROUTE_ECO_INPUT=$(ROUTE_ECO_INPUT) ROUTE_ECO_OUTPUT=$(ROUTE_ECO_OUTPUT) \
		ROUTE_TIMING_REPORTS="$(call route_timing_reports,$(ROUTE_ECO_INPUT))" ROUTE_SPEF=$(FLOW_RESULTS)/$(ROUTE_ECO_INPUT).spef \
		ROUTE_HOLD_MARGIN=$(ROUTE_HOLD_MARGIN) ROUTE_HOLD_SETUP_RESERVE=$(ROUTE_HOLD_SETUP_RESERVE) run > /dev/null \
		|| { tail -20 $(FLOW_LOGS)/$(ROUTE_ECO_OUTPUT).log; exit 1; }; \
	grep -E "FLW-099[6-9]" $(FLOW_LOGS)/$(ROUTE_ECO_OUTPUT).log; \
	test -f $(FLOW_RESULTS)/$(ROUTE_ECO_OUTPUT).odb || { tail -20 $(FLOW_LOGS)/$(ROUTE_ECO_OUTPUT).log; exit 1; }; \
	echo "$$stamp" > $(FLOW_RESULTS)/$(ROUTE_ECO_OUTPUT).stamp
	$(call route_timing,$(ROUTE_ECO_OUTPUT))

# Round 1 always runs, as it copies a database that misses nothing. The rounds run and the last
# one's stem go to the rounds log, from which the final stage takes its database.
route-eco: route-timing
	@rm -f $(ROUTE_ECO_LOG) $(ROUTE_ECO_LOG).body; \
	round=0; for stem in $(ROUTE_ECO_STEMS); do \
		round=$$((round + 1)); \
		$(MAKE) --no-print-directory route-eco-round ROUTE_ECO_ROUND=$$round || exit 1; \
		$(call route_misses,$${stem}); status=$$?; \
		case $$status in 0) result=misses;; 1) result=clean;; *) echo "$$stem: no timing figures"; exit 1;; esac; \
		echo "$$round $$stem $$result" >> $(ROUTE_ECO_LOG).body; \
		test $$status -eq 0 || break; \
	done; \
	mv $(ROUTE_ECO_LOG).body $(ROUTE_ECO_LOG)

route-eco-timing: route-eco
	@last=$$(tail -1 $(ROUTE_ECO_LOG)); \
	echo "route eco: $$(wc -l < $(ROUTE_ECO_LOG)) of $(ROUTE_ECO_ROUNDS) rounds, $$(echo $$last | cut -d' ' -f3) after $$(echo $$last | cut -d' ' -f2)"

# The final stage takes the last round's database in place of the stock 5_route.odb.
route-post: route-eco-timing
	@stem=$$(tail -1 $(ROUTE_ECO_LOG) | cut -d' ' -f2); \
	test -n "$$stem" || { echo "no ECO round in $(ROUTE_ECO_LOG)"; exit 1; }; \
	if ! cmp -s $(FLOW_RESULTS)/$$stem.odb $(FLOW_RESULTS)/6_1_fill.odb; then \
		cp $(FLOW_RESULTS)/$$stem.odb $(FLOW_RESULTS)/6_1_fill.odb; \
		cp $(FLOW_RESULTS)/$$stem.sdc $(FLOW_RESULTS)/6_1_fill.sdc; fi

# fill, final report and GDS from the ECO's database, then the DEF with the reserved tracks
.PHONY: route-final

route-final: route-post
	@if test -f $(FLOW_RESULTS)/6_final.gds && test $(FLOW_RESULTS)/6_final.gds -nt $(FLOW_RESULTS)/6_1_fill.odb; then \
		echo "6_final: inputs unchanged"; else \
		$(FLOW_MAKE) SDC_FILE=$(abspath $(FLOW_SDC)) do-6_final.sdc do-6_report do-gds || exit 1; fi
	$(MAKE) --no-print-directory PLACED_ODB=$(FLOW_RESULTS)/6_final.odb PLACED_DEF=$(FINAL_DEF) \
		PLACED_NETLIST=$(FLOW_RESULTS)/6_final_reserved.v $(FINAL_DEF)
