# floorplan targets of the compact derivative

# the global-route layout of a variant as DEF, for the counts and the band densities at the
# stage where each floorplan is judged
COMPACT_GRT_DIR = $(CHECKS_DIR)/$(COMPACT_VARIANT)
COMPACT_GRT_DEF = $(COMPACT_GRT_DIR)/5_1_grt.def
COMPACT_SETTINGS = flow/config.mk compact/config.mk $(filter-out compact/config.mk,$(COMPACT_CONFIG))

.PHONY: compact-crossings compact-bands

$(COMPACT_GRT_DEF): $(COMPACT_RESULTS)/5_1_grt.odb
	@mkdir -p $(COMPACT_GRT_DIR)
	@PLACED_ODB=$< PLACED_DEF=$@ PLACED_NETLIST=$(COMPACT_GRT_DIR)/5_1_grt.v \
	$(LAYOUT_TOOL) -exit -no_init tools/placed_views.tcl > $(COMPACT_GRT_DIR)/5_1_grt_def.log 2>&1 \
	|| { tail -20 $(COMPACT_GRT_DIR)/5_1_grt_def.log; exit 1; }

# nets across each gcell edge of the row gap and of the strip beside the dma pins, per layer,
# against the edge's tracks, from the guides of the last global route
compact-crossings: $(COMPACT_GRT_DEF)
	python3 compact/crossings.py $(COMPACT_GRT_DEF) $(COMPACT_RESULTS)/route.guide $(COMPACT_GRT_DIR)/crossings.txt

# band and strip densities of the global-route layout, with the negative case
compact-bands: $(COMPACT_GRT_DEF)
	$(MAKE) --no-print-directory check-floorplan-bands check-floorplan-bands-negative $(COMPACT_FLOW) \
	CHECKS_DIR=$(COMPACT_GRT_DIR) FLOORPLAN_DEF=$(COMPACT_GRT_DEF) FLOORPLAN_SETTINGS="$(COMPACT_SETTINGS)" \
	FLOORPLAN_CHAINS=$(COMPACT_RESULTS)/scan_chains_cts.txt FLOORPLAN_UTILIZATION_LIMIT=$(COMPACT_UTILIZATION_LIMIT)
