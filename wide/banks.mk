# equivalence of the released data banks (two 256x128 macros a way) and the wide form (one 256x256
# a way) at their ports, with the macro models: both forms side by side in one four-state
# simulation, and a formal proof over every state in two states (wide-banks-proof, about 20 minutes)

include tools/banks_sim.mk
include tools/banks_proof.mk

BANKS_DIR ?= build/wide/banks
BANKS_THREADS ?= 2
BANKS_TIMEOUT_S ?= 300
BANKS_PLUSARGS ?=
BANKS_NARROW := rtl/cpe_data_banks.sv rtl/cpe_sram_256x128.sv tb/macros/fakeram_256x128.sv
BANKS_WIDE := wide/rtl/cpe_data_banks.sv wide/rtl/cpe_sram_256x256.sv wide/tb/fakeram7_256x256.sv
BANKS_BENCH := tests/banks/banks_equivalence_tb.sv

# a mutation of one copied file, for the negative cases
BANKS_MUTATE_FILE ?=
BANKS_MUTATION ?=

.PHONY: wide-banks-equivalence wide-banks-equivalence-negative

# Each form is copied with every module it declares prefixed by the form's name, so both elaborate
# in one bench. The sources are never changed.
banks_copy = modules=$$(sed -n 's/^[[:space:]]*module[[:space:]]\+\([A-Za-z0-9_]\+\).*/\1/p' $(2)); \
	test -n "$$modules" || { echo "FAIL banks_equivalence: no module in $(2)"; exit 1; }; \
	script=$$(for module in $$modules; do printf 's/\\<%s\\>/%s_%s/g;' $$module $(1) $$module; done); \
	for file in $(2); do sed "$$script" $$file > $(3)/$(1)_$$(basename $$file) || exit 1; done

wide-banks-equivalence:
	@for file in $(BANKS_NARROW) $(BANKS_WIDE) $(BANKS_BENCH); do \
		test -f $$file || { echo "FAIL banks_equivalence: $$file is missing"; exit 1; }; done
	@rm -rf $(BANKS_DIR)/sources
	@mkdir -p $(BANKS_DIR)/sources
	@$(call banks_copy,narrow,$(BANKS_NARROW),$(BANKS_DIR)/sources)
	@$(call banks_copy,wide,$(BANKS_WIDE),$(BANKS_DIR)/sources)
	@if [ -n "$(BANKS_MUTATE_FILE)" ]; then \
		copy=$(BANKS_DIR)/sources/$(BANKS_MUTATE_FILE); \
		test -f $$copy || { echo "FAIL banks_equivalence: no copy $(BANKS_MUTATE_FILE) to mutate"; exit 1; }; \
		sed '$(BANKS_MUTATION)' $$copy > $$copy.mutated || exit 1; \
		if cmp -s $$copy $$copy.mutated; then echo "FAIL banks_equivalence: the mutation changed nothing"; exit 1; fi; \
		diff $$copy $$copy.mutated | sed -n 's/^> */mutated: /p'; \
		mv $$copy.mutated $$copy; fi
	@{ ls $(BANKS_DIR)/sources/*.sv; echo $(BANKS_BENCH); } > $(BANKS_DIR)/files.f
	@start=$$(date +%s.%N); \
	timeout $(BANKS_TIMEOUT_S) $(call banks_sim,$(BANKS_DIR)) $(BANKS_PLUSARGS) > $(BANKS_DIR)/banks_equivalence.log 2>&1; \
	status=$$?; seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -E '^(mismatch|reference|cycles|way [0-9]|words|PASS|FAIL)' $(BANKS_DIR)/banks_equivalence.log; \
	echo "simulation $$seconds s, exit $$status"; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS banks_equivalence' $(BANKS_DIR)/banks_equivalence.log || \
		grep -q '^FAIL' $(BANKS_DIR)/banks_equivalence.log; then \
		grep -q '^FAIL' $(BANKS_DIR)/banks_equivalence.log || \
		echo "FAIL banks_equivalence: exit $$status, see $(BANKS_DIR)/banks_equivalence.log"; exit 1; fi

# Mutants, each of which must end in a port mismatch: bits 100 and 101 of hot way 2's write data
# swapped in the wide copy, and the high half of victim way 1 enabled by way 0 in the released copy.
BANKS_WIDE_MUTANT := /u_hot_w2 (/,/);/s/\.wdata *(hot_write)/.wdata ({hot_write[255:102], hot_write[100], hot_write[101], hot_write[99:0]})/
BANKS_NARROW_MUTANT := /u_vic_w1_hi (/,/);/s/victim_ce\[1\]/victim_ce[0]/
# A third, the wide wrapper's chip enable left on in test mode, survives the sign-off mutants, since
# release 1.1's bench never raises test_mode during traffic.
BANKS_TEST_MUTANT := s/ce \&\& !test_mode/ce/

wide-banks-equivalence-negative:
	@mkdir -p $(BANKS_DIR)
	@failed=0; \
	for mutant in wide narrow test; do \
		case $$mutant in \
			wide) mutation='$(BANKS_WIDE_MUTANT)'; file=wide_cpe_data_banks.sv;; \
			narrow) mutation='$(BANKS_NARROW_MUTANT)'; file=narrow_cpe_data_banks.sv;; \
			test) mutation='$(BANKS_TEST_MUTANT)'; file=wide_cpe_sram_256x256.sv;; \
		esac; \
		directory=$(BANKS_DIR)/negative_$$mutant; \
		if $(MAKE) --no-print-directory wide-banks-equivalence BANKS_DIR=$$directory \
			BANKS_MUTATE_FILE=$$file BANKS_MUTATION="$$mutation" > $$directory.log 2>&1; then \
			echo "FAIL banks_equivalence_negative: the $$mutant mutant passed"; failed=1; \
		elif grep -q '^mutated: ' $$directory.log && grep -q '^mismatch: ' $$directory.log && \
			grep -q '^FAIL banks_equivalence: [0-9]* mismatches' $$directory.log; then \
			echo "PASS banks_equivalence_negative: the $$mutant mutant fails, $$(grep -m 1 '^FAIL' $$directory.log | cut -d' ' -f3-)"; \
		else echo "FAIL banks_equivalence_negative: the $$mutant mutant failed without a mismatch, see $$directory.log"; failed=1; fi; \
	done; exit $$failed
