# late change: rtl/ and tb/ with the patches of eco/ applied, in a copy

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources eco-lint eco-sim eco-sim-frozen eco-synth

# The copy is made again on every call and then synchronized by content, so a file keeps its
# date unless a patch or the frozen source changed it, and the builds that read it stay valid.
eco-sources:
	mkdir -p $(ECO_SRC)
	stage=$$(mktemp -d $(ECO_DIR)/stage.XXXXXX); \
	cp -r rtl tb $$stage/ && \
	for file in $(ECO_PATCHES); do \
	  patch -p1 --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch -s -d $$stage < $$file \
	  || { echo "$$file does not apply"; exit 1; }; \
	done && \
	rsync -r --checksum --delete $$stage/ $(ECO_SRC)/ && \
	rm -rf $$stage

# patched sources, listed only once the copy exists
eco_rtl_files = $$(echo $(ECO_SRC)/rtl/*.sv)

eco-lint: eco-sources
	verilator --lint-only -Wall --top-module tellin_cpe $(addprefix $(ECO_SRC)/,$(TB_MODELS)) $(eco_rtl_files)

# The bench predicts the changed design only with this define. The file list is overridden for
# the bench list alone, because a define among the prerequisites would be taken for a file.
ECO_TB_DEFINES := +define+CPE_FORWARD
$(ECO_DIR)/sim/bench.f: eco/eco.mk
$(ECO_DIR)/sim/bench.f: override TB_FILES := $(ECO_TB_DEFINES) $(TB_FILES)

eco-sim: eco-sources
	$(MAKE) --no-print-directory sim SIM_DIR=$(ECO_DIR)/sim RTL_FILES="$(eco_rtl_files)" \
	TB_FILES="$(addprefix $(ECO_SRC)/,$(TB_FILES))" TB_MODELS="$(addprefix $(ECO_SRC)/,$(TB_MODELS))"

eco-synth: eco-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(eco_rtl_files)"

# the changed bench on the frozen RTL, without the forward define: every run passes on the frozen
# design too, and the writeback run gives the frozen stall
eco-sim-frozen: eco-sources
	$(MAKE) --no-print-directory sim SIM_DIR=$(ECO_DIR)/sim_frozen \
	TB_FILES="$(addprefix $(ECO_SRC)/,$(TB_FILES))" TB_MODELS="$(addprefix $(ECO_SRC)/,$(TB_MODELS))"
	grep -h "FIGURE writeback_stall_cycles" $(ECO_DIR)/sim_frozen/writeback.log
