# tellin-cpe build
# each area keeps its rules in its own include; results go under build/

TRACKER_ENTRIES ?= 16
THREADS ?= 8

.PHONY: all sim model synth place route signoff ci clean

all: place

include tools/tools.mk
include flow/flow.mk
include tb/tb.mk
include model/model.mk
include flow/checks/checks.mk
include eco/eco.mk
include eco/metal/metal.mk
include grade/grade.mk
include formal/formal.mk

# continuous integration: function checks, resets from random and unknown
# start states, the flow through global placement
# with its gates, then detailed placement, equivalence of the placed netlist,
# early sign-off on the placed DEF and the floorplan and scan targets; for the
# late change, its function checks, the changed bench on the frozen RTL and
# early sign-off on its synthesized netlist; for the metal revision, its
# function checks and early sign-off
SIGNOFF_JOBS ?= 8

ci:
	signoff run signoff/tellin_cpe.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function
	$(MAKE) --no-print-directory sim-random check-xreset check-xreset-negative
	$(MAKE) --no-print-directory flow-gates flow-gates-negative
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(PLACED_NETLIST)
	$(MAKE) --no-print-directory early EARLY_DEF=$(PLACED_DEF)
	$(MAKE) --no-print-directory check-floorplan check-floorplan-negative check-vt check-vt-negative
	$(MAKE) --no-print-directory eco-synth
	signoff run signoff/tellin_cpe_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/eco_function
	$(MAKE) --no-print-directory eco-sim-frozen
	signoff run signoff/tellin_cpe_eco.toml --early build/eco/synth/tellin_cpe.v
	$(MAKE) --no-print-directory metal-synth
	signoff run signoff/tellin_cpe_metal.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/metal_function
	signoff run signoff/tellin_cpe_metal.toml --early build/metal/synth/tellin_cpe.v

clean:
	rm -rf build/*
