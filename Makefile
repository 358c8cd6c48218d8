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
include eco/metal/entries.mk
include grade/grade.mk
include compact/compact.mk
include wide/sources.mk
include wide/wide.mk
include formal/formal.mk
include wide/banks.mk

# continuous integration, in four parts side by side. The released levels: their function checks and
# early sign-off on each synthesized netlist, with the late change's bench on the frozen RTL and
# the metal revision's bench at 24 tracker entries, under a slow read channel and on the allocation
# order. The speed grade: its function checks with coverage and mutants, resets from random and
# unknown start states, the flow through global placement with its gates, then detailed placement, equivalence of
# the placed netlist, early sign-off on the placed layout and the floorplan, scan and Vt targets.
# The compact derivative: its function checks, the flow through placement with its gates, equivalence
# of the placed netlist, early sign-off, and the floorplan, pin, scan and Vt targets.
# The wide-memory derivative: its function checks with mutants, its data banks against the released
# ones, the channel plan of its floorplan, then as the compact.
SIGNOFF_JOBS ?= 6
CI_THREADS ?= 5

# The parts run as shell jobs rather than under make -j, which would run the targets of each part's
# own make calls side by side as well; the other parts' logs follow the grade's.
ci:
	$(MAKE) --no-print-directory grade-sources compact-synth wide-sources
	@mkdir -p build
	@$(MAKE) --no-print-directory ci-released > build/ci_released.log 2>&1 & released=$$!; \
	$(MAKE) --no-print-directory ci-compact > build/ci_compact.log 2>&1 & compact=$$!; \
	$(MAKE) --no-print-directory ci-wide > build/ci_wide.log 2>&1 & wide=$$!; \
	$(MAKE) --no-print-directory ci-grade; grade=$$?; \
	wait $$released; released_status=$$?; wait $$compact; compact_status=$$?; wait $$wide; wide_status=$$?; \
	echo "released levels (build/ci_released.log):"; cat build/ci_released.log; \
	echo "compact derivative (build/ci_compact.log):"; cat build/ci_compact.log; \
	echo "wide-memory derivative (build/ci_wide.log):"; cat build/ci_wide.log; \
	echo "ci: grade exit $$grade, released levels exit $$released_status, compact exit $$compact_status, wide exit $$wide_status"; \
	test $$grade -eq 0 && test $$released_status -eq 0 && test $$compact_status -eq 0 && test $$wide_status -eq 0

.PHONY: ci-released ci-grade ci-compact ci-wide

ci-released:
	signoff run signoff/tellin_cpe.toml -j 3 --only lock,design,bench --out build/signoff/function
	$(MAKE) --no-print-directory early-synth THREADS=3
	$(MAKE) --no-print-directory eco-synth THREADS=3
	signoff run signoff/tellin_cpe_eco.toml -j 3 --only lock,design,bench --out build/signoff/eco_function
	$(MAKE) --no-print-directory eco-sim-frozen
	signoff run signoff/tellin_cpe_eco.toml --early build/eco/synth/tellin_cpe.v
	$(MAKE) --no-print-directory metal-synth THREADS=3
	signoff run signoff/tellin_cpe_metal.toml -j 3 --only lock,design,bench --out build/signoff/metal_function
	$(MAKE) --no-print-directory -j 5 metal-sim-entries metal-sim-throttled metal-sim-order metal-sim-one-set SIM_THREADS=2
	signoff run signoff/tellin_cpe_metal.toml --early build/metal/synth/tellin_cpe.v

ci-grade:
	signoff run signoff/tellin_cpe_1ghz.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/grade_function
	$(MAKE) --no-print-directory grade-sim-random grade-xreset
	$(MAKE) --no-print-directory grade-flow-gates THREADS=$(CI_THREADS)
	$(MAKE) --no-print-directory grade-place THREADS=$(CI_THREADS)
	$(MAKE) --no-print-directory grade-equivalence THREADS=$(CI_THREADS)
	$(MAKE) --no-print-directory grade-early grade-floorplan

ci-compact:
	signoff run signoff/tellin_cpe_compact.toml -j 3 --only lock,design,bench --out build/signoff/compact_function
	$(MAKE) --no-print-directory compact-flow-gates THREADS=$(CI_THREADS)
	$(MAKE) --no-print-directory compact-place THREADS=$(CI_THREADS)
	$(MAKE) --no-print-directory compact-equivalence THREADS=$(CI_THREADS)
	$(MAKE) --no-print-directory compact-early compact-floorplan

ci-wide:
	signoff run signoff/tellin_cpe_wide.toml -j 3 --only lock,design,bench,mutants --out build/signoff/wide_function
	$(MAKE) --no-print-directory wide-banks-equivalence wide-banks-equivalence-negative
	$(MAKE) --no-print-directory wide-channel-plan THREADS=$(CI_THREADS)
	$(MAKE) --no-print-directory wide-flow-gates THREADS=$(CI_THREADS)
	$(MAKE) --no-print-directory wide-place THREADS=$(CI_THREADS)
	$(MAKE) --no-print-directory wide-equivalence THREADS=$(CI_THREADS)
	$(MAKE) --no-print-directory wide-early wide-floorplan

clean:
	rm -rf build/*
