# compact derivative: release 1.1's RTL (the metal revision's copy) unchanged, at the released clocks,
# laid out afresh in a smaller outline with its own flow settings. The bench is release 1.1's.

COMPACT_DIR := build/compact
COMPACT_CONFIG := compact/config.mk
COMPACT_VARIANT := compact
COMPACT_RESULTS = $(FLOW_WORK)/results/asap7/tellin_cpe/$(COMPACT_VARIANT)
COMPACT_LOGS = $(FLOW_WORK)/logs/asap7/tellin_cpe/$(COMPACT_VARIANT)
COMPACT_REPORTS = $(FLOW_WORK)/reports/asap7/tellin_cpe/$(COMPACT_VARIANT)
COMPACT_CHECKS = $(CHECKS_DIR)/compact

.PHONY: compact-synth compact-place compact-grt compact-flow-gates compact-equivalence compact-early \
	compact-floorplan compact-final

compact-synth: metal-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(COMPACT_DIR)/synth RTL_FILES="$(metal_rtl_files)"

# the compact's layout: the stock flow's own variant, with the compact's settings
COMPACT_FLOW = FLOW_VARIANT=$(COMPACT_VARIANT) FLOW_CONFIG=$(COMPACT_CONFIG) \
	FLOW_NETLIST=$(COMPACT_DIR)/synth/tellin_cpe.v SYNTH_DIR=$(COMPACT_DIR)/synth CHECKS_DIR=$(COMPACT_CHECKS) \
	EARLY_CONFIG=signoff/tellin_cpe_compact.toml

compact-place: compact-synth
	$(MAKE) --no-print-directory place $(COMPACT_FLOW)

# through global routing and its repairs, where each floorplan is judged
compact-grt: compact-synth
	$(MAKE) --no-print-directory grt $(COMPACT_FLOW)

compact-flow-gates: compact-synth
	$(MAKE) --no-print-directory flow-gates flow-gates-negative $(COMPACT_FLOW)

compact-equivalence: metal-sources
	$(MAKE) --no-print-directory equivalence $(COMPACT_FLOW) RTL_FILES="$(metal_rtl_files)" \
	EQ_NETLIST=$(COMPACT_RESULTS)/3_place.v

compact-early:
	$(MAKE) --no-print-directory early $(COMPACT_FLOW) EARLY_DEF=$(COMPACT_RESULTS)/3_place.def

compact-floorplan:
	$(MAKE) --no-print-directory check-floorplan check-floorplan-negative check-vt check-vt-negative $(COMPACT_FLOW)

compact-final: compact-synth
	$(MAKE) --no-print-directory final $(COMPACT_FLOW)
