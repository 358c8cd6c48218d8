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
include compact/compact.mk
include formal/formal.mk

# continuous integration, in two halves side by side. The released levels: their function checks and
# early sign-off on each synthesized netlist, with the late change's bench on the frozen RTL. The
# speed grade: its function checks with coverage and mutants, resets from random and unknown start
# states, the flow through global placement with its gates, then detailed placement, equivalence of
# the placed netlist, early sign-off on the placed layout and the floorplan, scan and Vt targets.
SIGNOFF_JOBS ?= 8
CI_THREADS ?= 6

# The halves run as two shell jobs rather than under make -j, which would run the targets of each
# half's own make calls side by side as well; the released half's log follows the grade's.
ci:
	$(MAKE) --no-print-directory grade-sources
	@mkdir -p build
	@$(MAKE) --no-print-directory ci-released > build/ci_released.log 2>&1 & released=$$!; \
	$(MAKE) --no-print-directory ci-grade; grade=$$?; \
	wait $$released; status=$$?; \
	echo "released levels (build/ci_released.log):"; cat build/ci_released.log; \
	echo "ci: grade half exit $$grade, released half exit $$status"; \
	test $$grade -eq 0 && test $$status -eq 0

.PHONY: ci-released ci-grade

ci-released:
	signoff run signoff/tellin_cpe.toml -j 4 --only lock,design,bench --out build/signoff/function
	$(MAKE) --no-print-directory early-synth THREADS=4
	$(MAKE) --no-print-directory eco-synth THREADS=4
	signoff run signoff/tellin_cpe_eco.toml -j 4 --only lock,design,bench --out build/signoff/eco_function
	$(MAKE) --no-print-directory eco-sim-frozen
	signoff run signoff/tellin_cpe_eco.toml --early build/eco/synth/tellin_cpe.v
	$(MAKE) --no-print-directory metal-synth THREADS=4
	signoff run signoff/tellin_cpe_metal.toml -j 4 --only lock,design,bench --out build/signoff/metal_function
	signoff run signoff/tellin_cpe_metal.toml --early build/metal/synth/tellin_cpe.v

ci-grade:
	signoff run signoff/tellin_cpe_1ghz.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/grade_function
	$(MAKE) --no-print-directory grade-sim-random grade-xreset
	$(MAKE) --no-print-directory grade-flow-gates THREADS=$(CI_THREADS)
	$(MAKE) --no-print-directory grade-place THREADS=$(CI_THREADS)
	$(MAKE) --no-print-directory grade-equivalence THREADS=$(CI_THREADS)
	$(MAKE) --no-print-directory grade-early grade-floorplan

clean:
	rm -rf build/*
