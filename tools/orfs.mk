LAYOUT_TOOL = $(LAYPNR)
FLOW_WORK = $(CURDIR)/build/flow
# the released block is the stock flow's base variant with flow/config.mk; the speed grade
# gives its own variant and settings
FLOW_VARIANT ?= base
FLOW_CONFIG ?= flow/config.mk
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/tellin_cpe/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/tellin_cpe/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/tellin_cpe/$(FLOW_VARIANT)

# the netlist and its constraints are copied in by flow/flow.mk; -o keeps the stock flow from redoing synthesis
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# hand-off views of a final layout, $(1) its results folder and $(2) the output folder, $(3) the
# functional constraints if not the released block's and $(4) the level's name in the views' headers. The SDC of
# each mode is written from the layout with its reference pins resolved, and the timing models are
# written from the functional one, which has no driving cells for write_timing_model to count into
# every arc. The kit has one set of extraction rules, so the three SPEF files carry the same parasitics.
define handoff_views
	rm -rf $(2)
	mkdir -p $(2)
	cp $(1)/6_final.gds $(2)/tellin_cpe.gds
	cp $(1)/6_final.v $(2)/tellin_cpe.v
	for corner in slow typical fast; do cp $(1)/6_final.spef $(2)/tellin_cpe_$$corner.spef; done
	for mode in func shift; do \
		case $$mode in func) mode_sdc=$(or $(3),flow/constraints/func.sdc);; shift) mode_sdc=flow/constraints/shift.sdc;; esac; \
		SLOW_LIBS="$(SLOW_LIBS)" TYPICAL_LIBS="$(TYPICAL_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
		FINAL_ODB=$(1)/6_final.odb FINAL_SPEF=$(2)/tellin_cpe_slow.spef SDC_MODE=$$mode \
		FLOW_SDC=$$mode_sdc VIEW_SDC=$(2)/tellin_cpe_$$mode.sdc \
		$(LAYPNR) -exit flow/scripts/handoff_sdc.tcl > $(2)/sdc_$$mode.log 2>&1 \
		|| { tail -20 $(2)/sdc_$$mode.log; exit 1; }; \
	done
	for corner in slow typical fast; do \
		case $$corner in slow) libs="$(SLOW_LIBS)";; typical) libs="$(TYPICAL_LIBS)";; fast) libs="$(FAST_LIBS)";; esac; \
		CORNER=$$corner CORNER_LIBS="$$libs" FINAL_ODB=$(1)/6_final.odb FINAL_SPEF=$(2)/tellin_cpe_$$corner.spef \
		VIEW_SDC=$(2)/tellin_cpe_func.sdc VIEW_LIB=$(2)/tellin_cpe_$$corner.lib \
		VIEW_LEF=$(2)/tellin_cpe.lef \
		$(LAYPNR) -exit flow/scripts/handoff_views.tcl > $(2)/views_$$corner.log 2>&1 \
		|| { tail -20 $(2)/views_$$corner.log; exit 1; }; \
	done
	sed -i '1s|^# generated-by: .*|# written by make handoff from the final layout of $(or $(4),the released block)|' $(2)/tellin_cpe.lef
	sed -i '1s|^/\* generated-by: .*|/* written by make handoff from the final layout of $(or $(4),the released block) */|' $(2)/tellin_cpe_*.lib
	ls -l $(2)
endef

# release 1.0 is the layout after the late change, release 1.1 the metal revision on it
HANDOFF_DIR = build/handoff
HANDOFF_RESULTS ?= $(FLOW_WORK)/results/asap7/tellin_cpe/eco
HANDOFF_ODB = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_DEF = $(HANDOFF_RESULTS)/6_final_reserved.def

.PHONY: handoff handoff-eco handoff-metal handoff-grade handoff-compact

handoff: handoff-eco handoff-metal handoff-grade handoff-compact

handoff-eco: $(HANDOFF_ODB)
	$(call handoff_views,$(HANDOFF_RESULTS),$(HANDOFF_DIR))

handoff-metal: $(FLOW_WORK)/results/asap7/tellin_cpe/metal/6_final.odb
	$(call handoff_views,$(FLOW_WORK)/results/asap7/tellin_cpe/metal,build/handoff_metal)

# the 1 GHz speed grade, laid out as its own flow variant
handoff-grade: $(FLOW_WORK)/results/asap7/tellin_cpe/1ghz/6_final.odb
	$(call handoff_views,$(FLOW_WORK)/results/asap7/tellin_cpe/1ghz,build/handoff_1ghz,grade/func.sdc,the 1 GHz speed grade)

# the compact derivative, laid out as its own flow variant with the released constraints
handoff-compact: $(FLOW_WORK)/results/asap7/tellin_cpe/compact/6_final.odb
	$(call handoff_views,$(FLOW_WORK)/results/asap7/tellin_cpe/compact,build/handoff_compact,,the compact derivative)
