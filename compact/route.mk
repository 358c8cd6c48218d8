# route targets of the compact derivative

# post-route timing and ECO
# margins derived in the specification (Compact derivative, Post-route stage): the hold margin, and the
# setup slack at SS that an endpoint keeps to take a delay cell
ROUTE_HOLD_MARGIN = 5
ROUTE_HOLD_SETUP_RESERVE = 50
ROUTE_MODES = func shift
ROUTE_CORNERS = slow typical fast
ROUTE_LIBERTY = $(FLOW_RESULTS)/liberty
ROUTE_SCRIPTS = compact/route_extract.tcl compact/route_timing.tcl flow/constraints/func.sdc flow/constraints/shift.sdc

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
	if test -f $(FLOW_REPORTS)/$(1)_timing.txt && test "$$(cat $(FLOW_RESULTS)/$(1)_timing.stamp 2>/dev/null)" = "$$stamp"; then \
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
		CORNER=$$1 MODE=$$0 MODE_SDC=flow/constraints/$$0.sdc CORNER_LIBS="$$libs" ROUTE_ODB=$(FLOW_RESULTS)/$(1).odb \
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

ROUTE_TIMING_REPORTS = $(foreach mode,$(ROUTE_MODES),$(foreach corner,$(ROUTE_CORNERS),$(FLOW_REPORTS)/5_route_timing_$(mode)_$(corner).txt))

.PHONY: route-timing route-eco route-eco-timing route-post

route-timing: $(ROUTE_SEQ_LIBS)
	$(call route_timing,5_route)

# the ECO round on the routed database, through the stock flow's run target
route-eco: route-timing
	@stamp="$$(cat $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_timing.stamp compact/route_eco.tcl $(FLOW_CONFIG) \
		| sha256sum | cut -d' ' -f1) $(ROUTE_HOLD_SETUP_RESERVE)"; \
	if test -f $(FLOW_RESULTS)/5_5_route_eco.odb && test "$$(cat $(FLOW_RESULTS)/5_5_route_eco.stamp 2>/dev/null)" = "$$stamp"; then \
		echo "5_5_route_eco: inputs unchanged"; exit 0; fi; \
	rm -f $(FLOW_RESULTS)/5_5_route_eco.odb $(FLOW_RESULTS)/5_5_route_eco.stamp; \
	$(FLOW_MAKE) SDC_FILE=$(abspath $(FLOW_SDC)) RUN_SCRIPT=$(CURDIR)/compact/route_eco.tcl RUN_LOG_NAME_STEM=5_5_route_eco \
		ROUTE_TIMING_REPORTS="$(ROUTE_TIMING_REPORTS)" ROUTE_SPEF=$(FLOW_RESULTS)/5_route.spef \
		ROUTE_HOLD_MARGIN=$(ROUTE_HOLD_MARGIN) ROUTE_HOLD_SETUP_RESERVE=$(ROUTE_HOLD_SETUP_RESERVE) run > /dev/null \
		|| { tail -20 $(FLOW_LOGS)/5_5_route_eco.log; exit 1; }; \
	grep -E "FLW-099[6-9]" $(FLOW_LOGS)/5_5_route_eco.log; \
	test -f $(FLOW_RESULTS)/5_5_route_eco.odb || { tail -20 $(FLOW_LOGS)/5_5_route_eco.log; exit 1; }; \
	echo "$$stamp" > $(FLOW_RESULTS)/5_5_route_eco.stamp

route-eco-timing: route-eco
	$(call route_timing,5_5_route_eco)

# The final stage takes the ECO's database in place of the stock 5_route.odb.
route-post: route-eco-timing
	@if ! cmp -s $(FLOW_RESULTS)/5_5_route_eco.odb $(FLOW_RESULTS)/6_1_fill.odb; then \
		cp $(FLOW_RESULTS)/5_5_route_eco.odb $(FLOW_RESULTS)/6_1_fill.odb; \
		cp $(FLOW_RESULTS)/5_5_route_eco.sdc $(FLOW_RESULTS)/6_1_fill.sdc; fi

# fill, final report and GDS from the ECO's database, then the DEF with the reserved tracks
.PHONY: route-final

route-final: route-post
	@if test -f $(FLOW_RESULTS)/6_final.gds && test $(FLOW_RESULTS)/6_final.gds -nt $(FLOW_RESULTS)/6_1_fill.odb; then \
		echo "6_final: inputs unchanged"; else \
		$(FLOW_MAKE) SDC_FILE=$(abspath $(FLOW_SDC)) do-6_final.sdc do-6_report do-gds || exit 1; fi
	$(MAKE) --no-print-directory PLACED_ODB=$(FLOW_RESULTS)/6_final.odb PLACED_DEF=$(FINAL_DEF) \
		PLACED_NETLIST=$(FLOW_RESULTS)/6_final_reserved.v $(FINAL_DEF)
