LAYOUT_TOOL = $(LAYPNR)
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/tellin_cpe/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/tellin_cpe/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/tellin_cpe/base

# the netlist and its constraints are copied in by flow/flow.mk; -o keeps the stock flow from redoing synthesis
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# hand-off views of the released block, the layout after the late change; the timing models are
# written from an SDC without the driving cells, which write_timing_model would count into every arc.
# The kit has one set of extraction rules, so the three SPEF files carry the same parasitics.
HANDOFF_DIR = build/handoff
HANDOFF_RESULTS ?= $(FLOW_WORK)/results/asap7/tellin_cpe/eco
HANDOFF_ODB = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_DEF = $(HANDOFF_RESULTS)/6_final_reserved.def

handoff: $(HANDOFF_ODB)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/tellin_cpe.gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF_DIR)/tellin_cpe.v
	for corner in slow typical fast; do cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF_DIR)/tellin_cpe_$$corner.spef; done
	for mode in func shift; do \
		{ echo "# written by make handoff: flow/constraints/$$mode.sdc without its driving cells"; \
		grep -v set_driving_cell flow/constraints/$$mode.sdc; } > $(HANDOFF_DIR)/tellin_cpe_$$mode.sdc; done
	for corner in slow typical fast; do \
		case $$corner in slow) libs="$(SLOW_LIBS)";; typical) libs="$(TYPICAL_LIBS)";; fast) libs="$(FAST_LIBS)";; esac; \
		CORNER=$$corner CORNER_LIBS="$$libs" FINAL_ODB=$< FINAL_SPEF=$(HANDOFF_DIR)/tellin_cpe_$$corner.spef \
		VIEW_SDC=$(HANDOFF_DIR)/tellin_cpe_func.sdc VIEW_LIB=$(HANDOFF_DIR)/tellin_cpe_$$corner.lib \
		VIEW_LEF=$(HANDOFF_DIR)/tellin_cpe.lef \
		$(LAYPNR) -exit flow/scripts/handoff_views.tcl > $(HANDOFF_DIR)/views_$$corner.log 2>&1 \
		|| { tail -20 $(HANDOFF_DIR)/views_$$corner.log; exit 1; }; \
	done
	sed -i '1s|^# generated-by: .*|# written by make handoff from the final layout of the released block|' $(HANDOFF_DIR)/tellin_cpe.lef
	sed -i '1s|^/\* generated-by: .*|/* written by make handoff from the final layout of the released block */|' $(HANDOFF_DIR)/tellin_cpe_*.lib
	ls -l $(HANDOFF_DIR)
