# metal revision: the late change's copy with the patches of eco/metal/ applied on top

METAL_DIR := build/metal
METAL_SRC := $(METAL_DIR)/src
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))

.PHONY: metal-sources metal-lint metal-sim metal-sim-eco metal-synth

# made again on every call and synchronized by content, as the late change's copy is
metal-sources: eco-sources
	mkdir -p $(METAL_SRC)
	stage=$$(mktemp -d $(METAL_DIR)/stage.XXXXXX); \
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $$stage/ && \
	for file in $(METAL_PATCHES); do \
	  patch -p1 --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch -s -d $$stage < $$file \
	  || { echo "$$file does not apply"; exit 1; }; \
	done && \
	rsync -r --checksum --delete $$stage/ $(METAL_SRC)/ && \
	rm -rf $$stage

metal_rtl_files = $$(echo $(METAL_SRC)/rtl/*.sv)

metal-lint: metal-sources
	verilator --lint-only -Wall --top-module tellin_cpe $(addprefix $(METAL_SRC)/,$(TB_MODELS)) $(metal_rtl_files)

# the bench predicts the status bits and the revision only with CPE_METAL
METAL_TB_DEFINES := +define+CPE_FORWARD +define+CPE_METAL
$(METAL_DIR)/sim/bench.f: eco/metal/metal.mk
$(METAL_DIR)/sim/bench.f: override TB_FILES := $(METAL_TB_DEFINES) $(TB_FILES)

metal-sim: metal-sources
	$(MAKE) --no-print-directory sim SIM_DIR=$(METAL_DIR)/sim RTL_FILES="$(metal_rtl_files)" \
	TB_FILES="$(addprefix $(METAL_SRC)/,$(TB_FILES))" TB_MODELS="$(addprefix $(METAL_SRC)/,$(TB_MODELS))"

# The metal bench on the released changed RTL, without CPE_METAL, where the new bits read 0. Every
# run passes but the full run, whose miss stream finds release 1.0's starved misses, and that run
# must fail by them alone.
$(METAL_DIR)/sim_eco/bench.f: eco/metal/metal.mk
$(METAL_DIR)/sim_eco/bench.f: override TB_FILES := $(ECO_TB_DEFINES) $(TB_FILES)

metal-sim-eco: metal-sources
	mkdir -p $(METAL_DIR)/sim_eco
	$(MAKE) --no-print-directory sim SIM_DIR=$(METAL_DIR)/sim_eco RTL_FILES="$(eco_rtl_files)" \
	TB_FILES="$(addprefix $(METAL_SRC)/,$(TB_FILES))" TB_MODELS="$(addprefix $(METAL_SRC)/,$(TB_MODELS))" \
	| tee $(METAL_DIR)/sim_eco/runs.txt; true
	@grep -E '^[^ ]+ +(pass|FAIL) +[0-9.]+ s$$' $(METAL_DIR)/sim_eco/runs.txt > $(METAL_DIR)/sim_eco/verdicts.txt; \
	test $$(wc -l < $(METAL_DIR)/sim_eco/verdicts.txt) -eq $(words $(TB_RUNS)) \
		&& test "$$(awk '$$2 == "FAIL" { print $$1 }' $(METAL_DIR)/sim_eco/verdicts.txt)" = full \
		|| { echo "FAIL metal_sim_eco: a run other than the full run failed, the full run passed, or a run is missing"; exit 1; }
	@grep 'BENCH ERROR' $(METAL_DIR)/sim_eco/full.log | grep -v -E 'waited [0-9]+ cycles (while later misses were answered|behind a stream of updates)' \
		&& { echo "FAIL metal_sim_eco: the full run failed by more than the starved misses"; exit 1; }; \
	echo "PASS metal_sim_eco: every run but the full one passes, and that one fails by the starved misses alone:"; \
	grep 'BENCH ERROR' $(METAL_DIR)/sim_eco/full.log

metal-synth: metal-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(METAL_DIR)/synth RTL_FILES="$(metal_rtl_files)"

# spare finder of the metal-revision stage, run dry on a copy of a level's final database: the
# free spares of each kind must be exactly the pool in the level's final DEF, and the copy must
# be unchanged. A level gives its FLOW_VARIANT and FLOW_CONFIG, as compact-spares-dry-run does.
SPARES_RESULTS ?= $(FLOW_RESULTS)
SPARES_ODB ?= $(SPARES_RESULTS)/6_final.odb
SPARES_DEF ?= $(SPARES_RESULTS)/6_final_reserved.def
SPARES_DIR ?= build/spares_dry/$(FLOW_VARIANT)
SPARES_REPORT ?= $(SPARES_DIR)/spares.txt

.PHONY: spares-dry-run spares-dry-run-stage spares-dry-run-negative compact-spares-dry-run

spares-dry-run:
	@for file in $(SPARES_ODB) $(SPARES_RESULTS)/6_final.sdc $(SPARES_DEF); do \
		test -f $$file || { echo "FAIL spares_dry_run: $$file is missing"; exit 1; }; done
	@$(MAKE) --no-print-directory spares-dry-run-stage FLOW_WORK=$(CURDIR)/$(SPARES_DIR)/flow \
		SPARES_ODB=$(abspath $(SPARES_ODB)) SPARES_SDC=$(abspath $(SPARES_RESULTS)/6_final.sdc) \
		SPARES_DEF=$(abspath $(SPARES_DEF)) SPARES_DIR=$(SPARES_DIR) SPARES_REPORT=$(SPARES_REPORT)

# The finder's kind is the name's middle part, so the DEF's pool is counted by name as well.
spares-dry-run-stage:
	@case $(FLOW_RESULTS) in $(CURDIR)/$(SPARES_DIR)/*) ;; \
		*) echo "FAIL spares_dry_run: results folder $(FLOW_RESULTS) is not the dry run's own"; exit 1;; esac
	@rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS) $(SPARES_REPORT)
	@mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS)
	@cp $(SPARES_ODB) $(FLOW_RESULTS)/5_route.odb
	@cp $(SPARES_SDC) $(FLOW_RESULTS)/5_route.sdc
	@sha256sum $(SPARES_ODB) $(FLOW_RESULTS)/*.odb $(FLOW_RESULTS)/*.sdc | awk '{ print $$1 }' > $(SPARES_DIR)/before.sha256
	@ls -A $(FLOW_RESULTS) > $(SPARES_DIR)/before.list
	@$(FLOW_MAKE) SDC_FILE=$(abspath $(FLOW_SDC)) RUN_SCRIPT=$(CURDIR)/flow/scripts/metal_stage.tcl \
		RUN_LOG_NAME_STEM=6_0_metal_dry_run METAL_DRY_RUN=1 run > /dev/null
	@sha256sum $(SPARES_ODB) $(FLOW_RESULTS)/*.odb $(FLOW_RESULTS)/*.sdc | awk '{ print $$1 }' > $(SPARES_DIR)/after.sha256
	@ls -A $(FLOW_RESULTS) > $(SPARES_DIR)/after.list
	@grep -q 'FLW-0969' $(FLOW_LOGS)/6_0_metal_dry_run.log || { tail -20 $(FLOW_LOGS)/6_0_metal_dry_run.log; \
		echo "FAIL spares_dry_run: the finder did not finish, see $(FLOW_LOGS)/6_0_metal_dry_run.log"; exit 1; }
	@sed -n 's/.*FLW-0960\] metal: \([0-9]*\) free spares of \([A-Za-z0-9]*\)$$/\2 \1/p' $(FLOW_LOGS)/6_0_metal_dry_run.log \
		| LC_ALL=C sort > $(SPARES_DIR)/found.txt
	@awk '/^COMPONENTS / { inside = 1; next } /^END COMPONENTS/ { inside = 0 } \
		inside && $$1 == "-" && $$2 ~ /^spare_[A-Za-z0-9]+_[0-9]+$$/ { split($$2, part, "_"); count[part[2]]++ } \
		END { for (kind in count) print kind, count[kind] }' $(SPARES_DEF) | LC_ALL=C sort > $(SPARES_DIR)/placed.txt
	@LC_ALL=C join -a 1 -a 2 -e 0 -o 0,1.2,2.2 $(SPARES_DIR)/placed.txt $(SPARES_DIR)/found.txt > $(SPARES_DIR)/kinds.txt
	@{ printf "%-10s %6s %6s\n" kind placed found; awk '{ printf "%-10s %6d %6d\n", $$1, $$2, $$3 }' $(SPARES_DIR)/kinds.txt; } \
		> $(SPARES_REPORT)
	@cat $(SPARES_REPORT)
	@cmp -s $(SPARES_DIR)/before.sha256 $(SPARES_DIR)/after.sha256 \
		|| { echo "FAIL spares_dry_run: the dry run changed a database or constraint file"; exit 1; }
	@cmp -s $(SPARES_DIR)/before.list $(SPARES_DIR)/after.list \
		|| { echo "FAIL spares_dry_run: the dry run wrote $$(comm -13 $(SPARES_DIR)/before.list $(SPARES_DIR)/after.list)"; exit 1; }
	@awk '{ placed += $$2; found += $$3; if ($$2 != $$3) { printf "FAIL spares_dry_run: %s placed %d, found %d\n", $$1, $$2, $$3; \
		failed = 1 } } END { if (!placed) { print "FAIL spares_dry_run: no spare in $(SPARES_DEF)"; failed = 1 } \
		if (!failed) printf "PASS spares_dry_run: %d spares of %d kinds found as placed, database unchanged\n", found, NR; \
		exit failed }' $(SPARES_DIR)/kinds.txt

# one spare renamed and one untied on a copy: the finder must come up two short
spares-dry-run-negative:
	@test -f $(SPARES_ODB) || { echo "FAIL spares_dry_run_negative: $(SPARES_ODB) is missing"; exit 1; }
	@mkdir -p $(SPARES_DIR)/negative
	@SPARES_ODB_IN=$(SPARES_ODB) SPARES_ODB_OUT=$(SPARES_DIR)/negative/6_final.odb \
		$(LAYOUT_TOOL) -exit tests/cases/spares_untied.tcl > $(SPARES_DIR)/negative/untie.log 2>&1 \
		|| { tail -20 $(SPARES_DIR)/negative/untie.log; echo "FAIL spares_dry_run_negative: no broken copy"; exit 1; }
	@if $(MAKE) --no-print-directory spares-dry-run SPARES_ODB=$(SPARES_DIR)/negative/6_final.odb \
		SPARES_DIR=$(SPARES_DIR)/negative/run SPARES_REPORT=$(SPARES_DIR)/negative/spares.txt \
		> $(SPARES_DIR)/negative/run.log 2>&1; then \
		echo "FAIL spares_dry_run_negative: a renamed and an untied spare passed"; exit 1; fi
	@grep -q '^FAIL spares_dry_run: NAND2x1 placed 12, found 11$$' $(SPARES_DIR)/negative/run.log \
		&& grep -q '^FAIL spares_dry_run: XOR2x1 placed 12, found 11$$' $(SPARES_DIR)/negative/run.log \
		|| { cat $(SPARES_DIR)/negative/run.log; echo "FAIL spares_dry_run_negative: the two lost spares were not named"; exit 1; }
	@echo "PASS spares_dry_run_negative: $$(grep '^FAIL spares_dry_run' $(SPARES_DIR)/negative/run.log | cut -d' ' -f3- | paste -sd';' - | sed 's/;/; /g')"

compact-spares-dry-run:
	$(MAKE) --no-print-directory spares-dry-run spares-dry-run-negative $(COMPACT_FLOW) SPARES_RESULTS=$(COMPACT_RESULTS)
