# wide-memory derivative: the metal revision's copy with one 256x256 data macro per way

WIDE_DIR := build/wide
WIDE_SRC := $(WIDE_DIR)/src
WIDE_RTL := wide/rtl/cpe_data_banks.sv wide/rtl/cpe_sram_256x256.sv
WIDE_MODELS := wide/tb/fakeram7_256x256.sv
WIDE_MACROS := fakeram7_256x256 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64

.PHONY: wide-sources wide-lint wide-sim wide-synth

# made again on every call and synchronized by content, as the metal revision's copy is. The
# 256x128 wrapper is dropped, because nothing in the derivative instantiates it.
wide-sources: metal-sources
	mkdir -p $(WIDE_SRC)
	stage=$$(mktemp -d $(WIDE_DIR)/stage.XXXXXX); \
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $$stage/ && \
	rm $$stage/rtl/cpe_sram_256x128.sv && \
	cp $(WIDE_RTL) $$stage/rtl/ && \
	rsync -r --checksum --delete $$stage/ $(WIDE_SRC)/ && \
	rm -rf $$stage

wide_rtl_files = $$(echo $(WIDE_SRC)/rtl/*.sv)

# the released macro models less the 256x128, with the derivative's own
wide_models = $(filter-out %/fakeram_256x128.sv,$(addprefix $(WIDE_SRC)/,$(TB_MODELS))) $(WIDE_MODELS)

wide-lint: wide-sources
	verilator --lint-only -Wall --top-module tellin_cpe $(wide_models) $(wide_rtl_files)

$(WIDE_DIR)/sim/bench.f: wide/sources.mk
$(WIDE_DIR)/sim/bench.f: override TB_FILES := $(METAL_TB_DEFINES) $(TB_FILES)

wide-sim: wide-sources
	$(MAKE) --no-print-directory sim SIM_DIR=$(WIDE_DIR)/sim RTL_FILES="$(wide_rtl_files)" \
	TB_FILES="$(addprefix $(WIDE_SRC)/,$(TB_FILES))" TB_MODELS="$(wide_models)"

wide-synth: wide-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(WIDE_DIR)/synth RTL_FILES="$(wide_rtl_files)" \
	SYNTH_MACROS="$(WIDE_MACROS)"
