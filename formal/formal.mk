# formal proofs, run outside CI

FORMAL_DIR := build/formal
FORMAL_JOBS ?= 4

.PHONY: prove-mutant check-mutant-environment check-mutant-environment-negative

# reference_clear loaded in every cycle, against the frozen and the changed cpe_migrate
MUTANT_PROOFS := migrate_mutant_frozen migrate_mutant_changed window_sources_req_pipe window_sources_line_flags
MUTANT_NEGATIVES := migrate_mutant_free_scan_en migrate_mutant_free_tag_read migrate_mutant_free_flag_read \
	migrate_mutant_free_pins migrate_mutant_raw_flag_write \
	window_sources_req_pipe_ce_ignored window_sources_line_flags_pipe_ignored

# A task passes only with its expected verdict in both the status file and the log: DONE (PASS)
# for a proof, DONE (FAIL) for a negative. A time-out (20 minutes a task), an induction that does
# not close or an error is neither, and sby's own exit status must be 0 as well.
define formal_verdict
status=$$(cut -d' ' -f1 $(FORMAL_DIR)/$(1)/status 2>/dev/null); \
seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\))$$/\1/p' $(FORMAL_DIR)/$(1)/logfile.txt 2>/dev/null); \
if [ "$$status" = "$(2)" ] && grep -q "DONE ($(2), rc=0)" $(FORMAL_DIR)/$(1)/logfile.txt; then \
  printf 'PASS %-42s %s %5s s\n' $(1) $(2) "$$seconds"; \
else \
  printf 'FAIL %-42s expected %s, got %s\n' $(1) $(2) "$${status:-nothing}"; failed=1; \
fi
endef

prove-mutant: eco-sources
	mkdir -p $(FORMAL_DIR)/frozen $(FORMAL_DIR)/changed
	patch -s --fuzz=0 -o - rtl/cpe_migrate.sv formal/reference_clear.patch > $(FORMAL_DIR)/frozen/cpe_migrate_mutant.sv
	patch -s --fuzz=0 -o - $(ECO_SRC)/rtl/cpe_migrate.sv formal/reference_clear.patch > $(FORMAL_DIR)/changed/cpe_migrate_mutant.sv
	cd formal && sby -f -j $(FORMAL_JOBS) --prefix ../$(FORMAL_DIR)/migrate_mutant migrate_mutant.sby \
	  > ../$(FORMAL_DIR)/migrate_mutant.log 2>&1; echo $$? > ../$(FORMAL_DIR)/migrate_mutant.rc
	cd formal && sby -f -j $(FORMAL_JOBS) --prefix ../$(FORMAL_DIR)/window_sources window_sources.sby \
	  > ../$(FORMAL_DIR)/window_sources.log 2>&1; echo $$? > ../$(FORMAL_DIR)/window_sources.rc
	@failed=0; \
	for job in migrate_mutant window_sources; do \
	  if [ "$$(cat $(FORMAL_DIR)/$$job.rc)" != 0 ]; then echo "FAIL $$job: sby exit status $$(cat $(FORMAL_DIR)/$$job.rc)"; failed=1; fi; \
	done; \
	$(foreach task,$(MUTANT_PROOFS),$(call formal_verdict,$(task),PASS);) \
	$(foreach task,$(MUTANT_NEGATIVES),$(call formal_verdict,$(task),FAIL);) \
	exit $$failed

# the constraints of the proof, checked at the ports of cpe_migrate in every testbench run
ENVIRONMENT_CHECK := formal/migrate_environment.sv

define environment_bench
mkdir -p $(1)
printf '%s\n' $(2) $(ENVIRONMENT_CHECK) > $(1)/bench.f
verilator --binary --timing -O1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tellin_cpe_tb -Mdir $(1)/obj -j $(FORMAL_JOBS) -f $(1)/bench.f > $(1)/build.log 2>&1 \
  || { grep -m 20 '%Error' $(1)/build.log; exit 1; }
endef

define environment_runs
for run in $(TB_RUNS); do \
  log=$(1)/$$run.log; \
  $(1)/obj/Vtellin_cpe_tb +$$(echo $$run | sed 's/,/ +/g; s/^/test=/') +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
  line=$$(grep '^ENVIRONMENT ' $$log | tail -n 1); \
  if $(call bench_verdict,$$log) && echo "$$line" | grep -q ' violations=0$$'; then verdict=PASS; \
  else verdict=FAIL; failed=1; fi; \
  printf '%s %-8s %-18s %s\n' $$verdict $(2) $$run "$${line:-no ENVIRONMENT line}"; \
done
endef

check-mutant-environment: eco-sources
	$(call environment_bench,$(FORMAL_DIR)/bench,$(RTL_FILES) $(TB_MODELS) $(TB_FILES))
	$(call environment_bench,$(FORMAL_DIR)/bench_changed,$(ECO_SRC)/rtl/*.sv \
	  $(addprefix $(ECO_SRC)/,$(TB_MODELS)) $(ECO_TB_DEFINES) $(addprefix $(ECO_SRC)/,$(TB_FILES)))
	@failed=0; \
	$(call environment_runs,$(FORMAL_DIR)/bench,frozen); \
	$(call environment_runs,$(FORMAL_DIR)/bench_changed,changed); \
	exit $$failed

# without the aging allowance the flag constraint must break in the set_conflict run
check-mutant-environment-negative:
	$(call environment_bench,$(FORMAL_DIR)/bench_negative,+define+ENVIRONMENT_WITHOUT_AGING $(RTL_FILES) $(TB_MODELS) $(TB_FILES))
	$(FORMAL_DIR)/bench_negative/obj/Vtellin_cpe_tb +test=set_conflict +period_ns=$(TB_PERIOD_NS) \
	  > $(FORMAL_DIR)/bench_negative/set_conflict.log 2>&1 || true
	@line=$$(grep '^ENVIRONMENT ' $(FORMAL_DIR)/bench_negative/set_conflict.log | tail -n 1); \
	if echo "$$line" | grep -qE ' violations=[1-9][0-9]*$$'; then echo "PASS negative set_conflict $$line"; \
	else echo "FAIL negative set_conflict $${line:-no ENVIRONMENT line}"; exit 1; fi

# the grade's changed units against release 1.1: the parked queue as a miter, and the registers
# that copy a decoded or next-state value
.PHONY: prove-grade

GRADE_FORMAL := $(FORMAL_DIR)/grade
GRADE_PROOFS := grade_registers_choice_select grade_registers_write_window \
	grade_park_lists_counts grade_park_lists_heads grade_park_lists_tails grade_park_lists_used \
	grade_park_lists_owner grade_park_lists_not_head grade_park_lists_single \
	grade_park_miter_outputs grade_park_miter_lists
GRADE_NEGATIVES := grade_registers_choice_select_late grade_registers_choice_select_free_window \
	grade_registers_write_window_reset grade_park_first_grant grade_park_free_mode grade_park_empty_link

# Each negative copy must differ from the grade's unit, so a line that no longer matches stops the run.
prove-grade: grade-sources
	mkdir -p $(GRADE_FORMAL)/late $(GRADE_FORMAL)/reset_high $(GRADE_FORMAL)/first_grant $(GRADE_FORMAL)/empty_link
	sed 's/^module cpe_park_queue /module cpe_park_queue_release /' $(METAL_SRC)/rtl/cpe_park_queue.sv \
	  > $(GRADE_FORMAL)/cpe_park_queue_release.sv
	sed 's/^             \&\& !list_empty\[append_entry\]$$/             \&\& 1'"'"'b1/' \
	  $(GRADE_FORMAL)/cpe_park_queue_release.sv > $(GRADE_FORMAL)/empty_link/cpe_park_queue_release.sv
	sed "s/^    choice_select <= N'(1) << pick_entry;/    choice_select <= N'(1) << choice_entry;/" \
	  $(GRADE_SRC)/rtl/cpe_migrate.sv > $(GRADE_FORMAL)/late/cpe_migrate.sv
	sed "s/^      write_window <= 1'b0;/      write_window <= 1'b1;/" \
	  $(GRADE_SRC)/rtl/cpe_req_pipe.sv > $(GRADE_FORMAL)/reset_high/cpe_req_pipe.sv
	sed 's/^  assign grant = |eligible_after ? grant_after : grant_first;/  assign grant = grant_first;/' \
	  $(GRADE_SRC)/rtl/cpe_park_queue.sv > $(GRADE_FORMAL)/first_grant/cpe_park_queue.sv
	! cmp -s $(METAL_SRC)/rtl/cpe_park_queue.sv $(GRADE_FORMAL)/cpe_park_queue_release.sv
	! cmp -s $(GRADE_SRC)/rtl/cpe_migrate.sv $(GRADE_FORMAL)/late/cpe_migrate.sv
	! cmp -s $(GRADE_SRC)/rtl/cpe_req_pipe.sv $(GRADE_FORMAL)/reset_high/cpe_req_pipe.sv
	! cmp -s $(GRADE_SRC)/rtl/cpe_park_queue.sv $(GRADE_FORMAL)/first_grant/cpe_park_queue.sv
	! cmp -s $(GRADE_FORMAL)/cpe_park_queue_release.sv $(GRADE_FORMAL)/empty_link/cpe_park_queue_release.sv
	cd formal && sby -f -j $(FORMAL_JOBS) --prefix ../$(FORMAL_DIR)/grade_registers grade_registers.sby \
	  > ../$(FORMAL_DIR)/grade_registers.log 2>&1; echo $$? > ../$(FORMAL_DIR)/grade_registers.rc
	cd formal && sby -f -j $(FORMAL_JOBS) --prefix ../$(FORMAL_DIR)/grade_park grade_park.sby \
	  > ../$(FORMAL_DIR)/grade_park.log 2>&1; echo $$? > ../$(FORMAL_DIR)/grade_park.rc
	@failed=0; \
	for job in grade_registers grade_park; do \
	  if [ "$$(cat $(FORMAL_DIR)/$$job.rc)" != 0 ]; then echo "FAIL $$job: sby exit status $$(cat $(FORMAL_DIR)/$$job.rc)"; failed=1; fi; \
	done; \
	$(foreach task,$(GRADE_PROOFS),$(call formal_verdict,$(task),PASS);) \
	$(foreach task,$(GRADE_NEGATIVES),$(call formal_verdict,$(task),FAIL);) \
	exit $$failed

# reference_clear loaded in every cycle (survivor 30 on the grade's RTL), against the grade's
# cpe_migrate, whose record select is checked beside the release's miter
.PHONY: prove-mutant-grade check-mutant-environment-grade check-mutant-environment-grade-negative

GRADE_MUTANT_RTL := $(FORMAL_DIR)/grade_mutant_rtl
GRADE_MUTANT_PROOFS := grade_mutant_proof
GRADE_MUTANT_NEGATIVES := grade_mutant_free_scan_en grade_mutant_free_tag_read grade_mutant_free_flag_read \
	grade_mutant_free_pins grade_mutant_select_late

prove-mutant-grade: grade-sources
	mkdir -p $(GRADE_MUTANT_RTL)/select_late
	patch -s --fuzz=0 -o - $(GRADE_SRC)/rtl/cpe_migrate.sv formal/reference_clear.patch \
	  > $(GRADE_MUTANT_RTL)/cpe_migrate_mutant.sv
	sed "s/^    choice_select <= N'(1) << pick_entry;/    choice_select <= N'(1) << choice_entry;/" \
	  $(GRADE_MUTANT_RTL)/cpe_migrate_mutant.sv > $(GRADE_MUTANT_RTL)/select_late/cpe_migrate_mutant.sv
	! cmp -s $(GRADE_MUTANT_RTL)/cpe_migrate_mutant.sv $(GRADE_MUTANT_RTL)/select_late/cpe_migrate_mutant.sv
	cd formal && GRADE_MUTANT_RTL=$(abspath $(GRADE_MUTANT_RTL)) \
	  sby -f -j $(FORMAL_JOBS) --prefix $(abspath $(FORMAL_DIR))/grade_mutant grade_mutant.sby \
	  > $(abspath $(FORMAL_DIR))/grade_mutant.log 2>&1; echo $$? > $(abspath $(FORMAL_DIR))/grade_mutant.rc
	@failed=0; \
	if [ "$$(cat $(FORMAL_DIR)/grade_mutant.rc)" != 0 ]; then \
	  echo "FAIL grade_mutant: sby exit status $$(cat $(FORMAL_DIR)/grade_mutant.rc)"; failed=1; fi; \
	$(foreach task,$(GRADE_MUTANT_PROOFS),$(call formal_verdict,$(task),PASS);) \
	$(foreach task,$(GRADE_MUTANT_NEGATIVES),$(call formal_verdict,$(task),FAIL);) \
	exit $$failed

# the proof's constraints at the ports of the grade's cpe_migrate, in every run of the bench
check-mutant-environment-grade: TB_PERIOD_NS := 1.000
check-mutant-environment-grade: grade-sources
	$(call environment_bench,$(FORMAL_DIR)/bench_grade,$(grade_rtl_files) \
	  $(addprefix $(GRADE_SRC)/,$(TB_MODELS)) $(METAL_TB_DEFINES) $(addprefix $(GRADE_SRC)/,$(TB_FILES)))
	@failed=0; \
	$(call environment_runs,$(FORMAL_DIR)/bench_grade,grade); \
	exit $$failed

check-mutant-environment-grade-negative: TB_PERIOD_NS := 1.000
check-mutant-environment-grade-negative: grade-sources
	$(call environment_bench,$(FORMAL_DIR)/bench_grade_negative,+define+ENVIRONMENT_WITHOUT_AGING $(grade_rtl_files) \
	  $(addprefix $(GRADE_SRC)/,$(TB_MODELS)) $(METAL_TB_DEFINES) $(addprefix $(GRADE_SRC)/,$(TB_FILES)))
	$(FORMAL_DIR)/bench_grade_negative/obj/Vtellin_cpe_tb +test=set_conflict +period_ns=$(TB_PERIOD_NS) \
	  > $(FORMAL_DIR)/bench_grade_negative/set_conflict.log 2>&1 || true
	@line=$$(grep '^ENVIRONMENT ' $(FORMAL_DIR)/bench_grade_negative/set_conflict.log | tail -n 1); \
	if echo "$$line" | grep -qE ' violations=[1-9][0-9]*$$'; then echo "PASS negative set_conflict $$line"; \
	else echo "FAIL negative set_conflict $${line:-no ENVIRONMENT line}"; exit 1; fi
