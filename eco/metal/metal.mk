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

# the metal bench on the released changed RTL, without CPE_METAL: every run passes and the new
# bits read 0 there
$(METAL_DIR)/sim_eco/bench.f: eco/metal/metal.mk
$(METAL_DIR)/sim_eco/bench.f: override TB_FILES := $(ECO_TB_DEFINES) $(TB_FILES)

metal-sim-eco: metal-sources
	$(MAKE) --no-print-directory sim SIM_DIR=$(METAL_DIR)/sim_eco RTL_FILES="$(eco_rtl_files)" \
	TB_FILES="$(addprefix $(METAL_SRC)/,$(TB_FILES))" TB_MODELS="$(addprefix $(METAL_SRC)/,$(TB_MODELS))"

metal-synth: metal-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(METAL_DIR)/synth RTL_FILES="$(metal_rtl_files)"
