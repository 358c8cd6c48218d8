# the project's own checks that run in the simulator
CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT_S ?= 1200
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7

.PHONY: check-scan check-scan-negative check-xreset check-xreset-negative

# cell models from the kit's Liberty, every flavour, with empty modules for taps and fillers
CELL_MODELS = $(CHECKS_DIR)/cells/cells.sv
# the project's macro models; a level with other macros gives its own
MACRO_MODELS ?= $(sort $(wildcard tb/macros/*.sv))
CELL_SOURCES = $(sort $(wildcard $(foreach vt,LVT SLVT RVT SRAM,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))) \
	$(foreach vt,L SL R SRAM,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(CELL_MODELS): tb/cell_models.py
	mkdir -p $(@D)
	python3 tb/cell_models.py $@.tmp $(CELL_SOURCES) && mv $@.tmp $@

# scan shift through every chain, on the placed netlist unless SCAN_NETLIST names another
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt
SCAN_DIR ?= $(CHECKS_DIR)/scan

check-scan: $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)
	@for file in $(SCAN_NETLIST) $(SCAN_CHAINS); do \
		test -f $$file || { echo "FAIL scan_shift: $$file is missing"; exit 1; }; done
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_NETLIST) tb/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	@timeout $(CHECK_TIMEOUT_S) $(POPPY) sim -f $(SCAN_DIR)/files.f --top scan_shift_tb --timescale 1ns/1ps \
		-nospecify --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache $(SCAN_DIR)/poppy \
		+chains=$(SCAN_CHAINS) > $(SCAN_DIR)/scan_shift.log 2>&1; \
	status=$$?; grep -E '^(chain [0-9]+:|PASS|FAIL)' $(SCAN_DIR)/scan_shift.log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS scan_shift' $(SCAN_DIR)/scan_shift.log || grep -q '^FAIL' $(SCAN_DIR)/scan_shift.log; then \
		grep -q '^FAIL' $(SCAN_DIR)/scan_shift.log || echo "FAIL scan_shift: exit $$status, see $(SCAN_DIR)/scan_shift.log"; exit 1; fi

# one flop taken out of chain 5 must fail that chain alone
SCAN_BROKEN_DIR = $(CHECKS_DIR)/scan_negative

check-scan-negative: $(CELL_MODELS)
	@mkdir -p $(SCAN_BROKEN_DIR)
	@python3 tests/cases/scan_skip_flop.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BROKEN_DIR)/netlist.v 5 100
	@if $(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(SCAN_BROKEN_DIR)/netlist.v SCAN_DIR=$(SCAN_BROKEN_DIR) \
		> $(SCAN_BROKEN_DIR)/make.log 2>&1; then \
		echo "FAIL scan_shift_negative: the broken chain passed"; exit 1; fi
	@if grep -q '^chain 5: .* bits wrong' $(SCAN_BROKEN_DIR)/scan_shift.log && \
		[ $$(grep -c 'pattern delivered' $(SCAN_BROKEN_DIR)/scan_shift.log) -eq 15 ]; then \
		echo "PASS scan_shift_negative: chain 5 without one flop fails, the other 15 pass"; \
	else echo "FAIL scan_shift_negative: the failure is not the broken chain's, see $(SCAN_BROKEN_DIR)/scan_shift.log"; exit 1; fi

# no unknown control output after each reset, RTL from an all-X start
XRESET_DIR ?= $(CHECKS_DIR)/xreset
XRESET_PLUSARGS ?=

check-xreset:
	@mkdir -p $(XRESET_DIR)
	@printf '%s\n' $(RTL_FILES) $(MACRO_MODELS) $(sort $(wildcard tb/cells/*.sv)) \
		tb/reset_xcheck_tb.sv > $(XRESET_DIR)/files.f
	@timeout $(CHECK_TIMEOUT_S) $(POPPY) sim -f $(XRESET_DIR)/files.f --top reset_xcheck_tb --timescale 1ns/1ps \
		--seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache $(XRESET_DIR)/poppy \
		$(XRESET_PLUSARGS) > $(XRESET_DIR)/reset_xcheck.log 2>&1; \
	status=$$?; grep -E 'reset:|^(PASS|FAIL)' $(XRESET_DIR)/reset_xcheck.log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS reset_xcheck' $(XRESET_DIR)/reset_xcheck.log || grep -q '^FAIL' $(XRESET_DIR)/reset_xcheck.log; then \
		grep -q '^FAIL' $(XRESET_DIR)/reset_xcheck.log || echo "FAIL reset_xcheck: exit $$status, see $(XRESET_DIR)/reset_xcheck.log"; exit 1; fi

# a chip reset without the register reset must leave the register interface unknown
XRESET_SKIPPED_DIR = $(CHECKS_DIR)/xreset_negative

check-xreset-negative:
	@mkdir -p $(CHECKS_DIR)
	@if $(MAKE) --no-print-directory check-xreset XRESET_DIR=$(XRESET_SKIPPED_DIR) XRESET_PLUSARGS=+skip_reset=register \
		> $(XRESET_SKIPPED_DIR).log 2>&1; then \
		echo "FAIL reset_xcheck_negative: the skipped register reset passed"; exit 1; fi
	@if grep -q '^chip reset: unknown .*csr_awready' $(XRESET_SKIPPED_DIR)/reset_xcheck.log; then \
		echo "PASS reset_xcheck_negative: without the register reset the csr outputs stay unknown"; \
	else echo "FAIL reset_xcheck_negative: the failure is not the skipped reset's, see $(XRESET_SKIPPED_DIR)/reset_xcheck.log"; exit 1; fi

# total global-route overflow after the first route and after each incremental route of the stage
OVERFLOW_LOGS ?= $(FLOW_LOGS)/5_1_grt.log

.PHONY: check-overflow check-overflow-negative

check-overflow:
	@mkdir -p $(CHECKS_DIR)
	@python3 tools/route_overflow.py $(OVERFLOW_LOGS) $(CHECKS_DIR)/route_overflow.txt

# run 26's routes, which all left overflow, must fail; the same lines with the figure of the stock
# stage's incremental route taken out, and an edit put into its session, must fail on that route,
# which then shows no figure
OVERFLOW_CASE = tools/cases/route_overflow_grade.log

check-overflow-negative:
	@mkdir -p $(CHECKS_DIR)/overflow_negative
	@if python3 tools/route_overflow.py $(OVERFLOW_CASE) $(CHECKS_DIR)/overflow_negative/grade.txt \
		> $(CHECKS_DIR)/overflow_negative/grade.log 2>&1; then \
		echo "FAIL route_overflow_negative: routes with overflow passed"; exit 1; fi
	@grep -q '^FAIL route_overflow: 4 global routes, overflow 115, 115, 124, 242 tracks$$' $(CHECKS_DIR)/overflow_negative/grade.txt || \
		{ echo "FAIL route_overflow_negative: not the four figures of run 26, see $(CHECKS_DIR)/overflow_negative/grade.txt"; exit 1; }
	@grep -v 'by 115 tracks' $(OVERFLOW_CASE) | sed '/^global_route -start_incremental$$/a detailed_placement' \
		> $(CHECKS_DIR)/overflow_negative/silent.log
	@if python3 tools/route_overflow.py $(CHECKS_DIR)/overflow_negative/silent.log $(CHECKS_DIR)/overflow_negative/silent.txt \
		> $(CHECKS_DIR)/overflow_negative/silent_check.log 2>&1; then \
		echo "FAIL route_overflow_negative: a route without a figure passed"; exit 1; fi
	@if grep -q 'route 2: no overflow figure after the route$$' $(CHECKS_DIR)/overflow_negative/silent.txt; then \
		echo "PASS route_overflow_negative: overflow of 115, 115, 124 and 242 tracks failed, and a route without a figure failed"; \
	else echo "FAIL route_overflow_negative: the route without a figure was not named, see $(CHECKS_DIR)/overflow_negative/silent.txt"; exit 1; fi
