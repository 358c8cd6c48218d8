# formal equivalence of the two forms of the data banks, with the macro models read as logic
# The wide form is synthesized with its models, and the netlist is proved equal to the released form
# and to the wide form, so the result does not rest on the synthesis. Registers are matched freely
# from the first tick, because the memories have no reset. The proofs are two-state, so the models'
# tests for unknown enables and addresses read as false. The simulation covers unknown values.
BANKS_PROOF_DIR ?= build/wide/banks_proof
BANKS_PROOF_WALL_S ?= 2400
BANKS_PROOF_LIBS = $(sort $(wildcard $(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_2*.lib*)))
BANKS_PROOF_REAL = $(shell mkdir -p $(BANKS_PROOF_DIR) && readlink -f $(BANKS_PROOF_DIR))

# job for golden $(1) against the wide netlist, run in folder $(2)
banks_proof_job = { echo "input_paths:"; \
	echo "  - ['in/$(1).v', 'in/$(1).v.boxes']"; \
	echo "  - ['in/wide_netlist.v', 'in/$(1).v.boxes']"; \
	echo "verilog_design1_top: cpe_data_banks"; \
	echo "verilog_design2_top: cpe_data_banks"; \
	echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(BANKS_PROOF_LIBS)))]"; \
	echo "mode: settled"; \
	echo "settle_ticks: 0"; \
	echo "golden_x: free"; \
	echo "coarse_cells: true"; \
	echo "clock: [clk]"; \
	echo "threads: $(BANKS_THREADS)"; \
	echo "budget_wall_s: $(BANKS_PROOF_WALL_S)"; \
	echo "report_json: $(1).json"; \
	echo "log_file: $(1).log"; } > $(2)/$(1).yaml

.PHONY: wide-banks-proof wide-banks-proof-negative

# BANKS_PROOF_GOLDENS names the proofs to run; the negative case runs only the released one
BANKS_PROOF_GOLDENS ?= released wide

wide-banks-proof:
	@for file in $(BANKS_NARROW) $(BANKS_WIDE); do \
		test -f $$file || { echo "FAIL banks_proof: $$file is missing"; exit 1; }; done
	@rm -rf $(BANKS_PROOF_REAL)
	@mkdir -p $(BANKS_PROOF_REAL)/in $(BANKS_PROOF_REAL)/sources
	@cp $(BANKS_WIDE) $(BANKS_PROOF_REAL)/sources/
	@if [ -n "$(BANKS_MUTATION)" ]; then \
		copy=$(BANKS_PROOF_REAL)/sources/cpe_data_banks.sv; \
		sed '$(BANKS_MUTATION)' $$copy > $$copy.mutated || exit 1; \
		if cmp -s $$copy $$copy.mutated; then echo "FAIL banks_proof: the mutation changed nothing"; exit 1; fi; \
		diff $$copy $$copy.mutated | sed -n 's/^> */mutated: /p'; \
		mv $$copy.mutated $$copy; fi
	@$(GATESYN) --top cpe_data_banks --mem-max-bits 65536 $(foreach lib,$(BANKS_PROOF_LIBS),--lib $(lib)) \
		--threads $(BANKS_THREADS) --same-polarity -o $(BANKS_PROOF_REAL)/in/wide_netlist.v \
		$(addprefix $(BANKS_PROOF_REAL)/sources/,$(notdir $(BANKS_WIDE))) > $(BANKS_PROOF_REAL)/synth.log 2>&1 \
		|| { tail -20 $(BANKS_PROOF_REAL)/synth.log; echo "FAIL banks_proof: synthesis of the wide form"; exit 1; }
	@$(GATESYN) ref --top cpe_data_banks -o $(BANKS_PROOF_REAL)/in/released.v \
		--findings $(BANKS_PROOF_REAL)/in/released.findings $(BANKS_NARROW) > $(BANKS_PROOF_REAL)/released_ref.log 2>&1 \
		|| { tail -20 $(BANKS_PROOF_REAL)/released_ref.log; echo "FAIL banks_proof: reference of the released form"; exit 1; }
	@$(GATESYN) ref --top cpe_data_banks -o $(BANKS_PROOF_REAL)/in/wide.v \
		--findings $(BANKS_PROOF_REAL)/in/wide.findings $(BANKS_WIDE) > $(BANKS_PROOF_REAL)/wide_ref.log 2>&1 \
		|| { tail -20 $(BANKS_PROOF_REAL)/wide_ref.log; echo "FAIL banks_proof: reference of the wide form"; exit 1; }
	@grep -c DFF $(BANKS_PROOF_REAL)/in/wide_netlist.v | sed 's/^/wide netlist flip-flops: /'
	@for golden in $(BANKS_PROOF_GOLDENS); do \
		$(call banks_proof_job,$$golden,$(BANKS_PROOF_REAL)); \
		start=$$(date +%s); \
		( cd $(BANKS_PROOF_REAL) && $(EQCHECK) --config $$golden.yaml > $$golden.out 2>&1 ); status=$$?; \
		grep -h 'Verdict' $(BANKS_PROOF_REAL)/$$golden.out | sed 's/^.*Verdict/Verdict/' | cut -c1-200; \
		echo "$$golden form against the wide netlist: exit $$status in $$(( $$(date +%s) - start )) s"; \
		if [ $$status -ne 0 ]; then echo "FAIL banks_proof: $$golden form, exit $$status"; exit 1; fi; \
	done; echo "PASS banks_proof: the released and the wide form both equal the wide netlist"

# The read selects of hot ways 2 and 3 exchanged in the wide copy must be refused with a difference
# (exit 1). A mutant that swaps two bits of one way's write data, as in the simulation's negative
# case, had no answer after 25 minutes, so the proof's negative case takes this one.
BANKS_PROOF_MUTANT := s/hot_select <= hot_ce \& ~hot_we;/hot_select <= {hot_ce[2], hot_ce[3], hot_ce[1:0]} \& ~hot_we;/
BANKS_PROOF_NEGATIVE_WALL_S ?= 1800

wide-banks-proof-negative:
	@mkdir -p $(BANKS_PROOF_DIR)
	@$(MAKE) --no-print-directory wide-banks-proof BANKS_PROOF_DIR=$(BANKS_PROOF_DIR)/negative \
		BANKS_PROOF_GOLDENS=released BANKS_PROOF_WALL_S=$(BANKS_PROOF_NEGATIVE_WALL_S) \
		BANKS_MUTATION='$(BANKS_PROOF_MUTANT)' > $(BANKS_PROOF_DIR)/negative.log 2>&1; \
	status=$$?; grep -E '^(mutated|Verdict|released)' $(BANKS_PROOF_DIR)/negative.log; \
	if [ $$status -eq 0 ]; then echo "FAIL banks_proof_negative: the mutant was proved equal"; exit 1; fi; \
	if grep -q '^released form against the wide netlist: exit 1 ' $(BANKS_PROOF_DIR)/negative.log; then \
		echo "PASS banks_proof_negative: the mutant is refused with a difference"; \
	else echo "FAIL banks_proof_negative: the failure is not a difference, see $(BANKS_PROOF_DIR)/negative.log"; exit 1; fi
