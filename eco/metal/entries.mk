# the metal bench at a tracker count that is not a power of two, outside the sign-off bench, which
# keeps every parameter at its default

METAL_ENTRIES ?= 24
METAL_ENTRIES_SRC ?= $(METAL_SRC)
METAL_ENTRIES_DIR ?= build/entries$(METAL_ENTRIES)
METAL_ENTRIES_RUNS := csr full
METAL_ENTRIES_LOGS = $(addprefix $(METAL_ENTRIES_DIR)/sim/,$(METAL_ENTRIES_RUNS:=.log))

.PHONY: metal-sim-entries

# Verilator sets a parameter below the top only from the instantiating module, so the count is
# written onto the dut instance of a copy of the bench top.
$(METAL_ENTRIES_DIR)/tb/tellin_cpe_tb.sv: $(METAL_ENTRIES_SRC)/tb/tellin_cpe_tb.sv eco/metal/entries.mk
	mkdir -p $(@D)
	sed 's/^\( *\)tellin_cpe dut (/\1tellin_cpe #(.TRACKER_ENTRIES($(METAL_ENTRIES))) dut (/' $< > $@
	grep -q 'TRACKER_ENTRIES($(METAL_ENTRIES))) dut (' $@ || { echo "no dut instance in $<"; rm -f $@; exit 1; }

$(METAL_ENTRIES_DIR)/sim/bench.f: eco/metal/entries.mk
$(METAL_ENTRIES_DIR)/sim/bench.f: override TB_FILES := $(METAL_TB_DEFINES) $(TB_FILES)

# The file list is written again on every call, because another source folder may hold older files.
metal-sim-entries: $(if $(filter $(METAL_SRC),$(METAL_ENTRIES_SRC)),metal-sources)
	rm -f $(METAL_ENTRIES_DIR)/tb/tellin_cpe_tb.sv $(METAL_ENTRIES_DIR)/sim/bench.f $(METAL_ENTRIES_LOGS)
	$(MAKE) --no-print-directory sim SIM_DIR=$(METAL_ENTRIES_DIR)/sim TB_RUNS="$(METAL_ENTRIES_RUNS)" \
	RTL_FILES="$$(echo $(METAL_ENTRIES_SRC)/rtl/*.sv)" TB_MODELS="$(addprefix $(METAL_ENTRIES_SRC)/,$(TB_MODELS))" \
	TB_FILES="$(patsubst %/tellin_cpe_tb.sv,$(METAL_ENTRIES_DIR)/tb/tellin_cpe_tb.sv,$(addprefix $(METAL_ENTRIES_SRC)/,$(TB_FILES)))" \
	|| { grep -h -s -m 5 -E 'BENCH FAIL|ERROR|%Error' $(METAL_ENTRIES_LOGS); exit 1; }

# The miss streams of the full run with the host taking one read address in twenty cycles on
# average, so that entries come back for the read channel faster than it takes them.
METAL_THROTTLED_SRC ?= $(METAL_SRC)
METAL_THROTTLED_DIR ?= build/throttled
METAL_THROTTLED_PERCENT := 5

.PHONY: metal-sim-throttled

$(METAL_THROTTLED_DIR)/tb/tellin_cpe_tb.sv: $(METAL_THROTTLED_SRC)/tb/tellin_cpe_tb.sv eco/metal/entries.mk
	mkdir -p $(@D)
	sed 's/^\( *\)host_latency(40, 40, 20, 40);/&\n\1host.arready_percent = $(METAL_THROTTLED_PERCENT);/' $< > $@
	test $$(grep -c 'host.arready_percent = $(METAL_THROTTLED_PERCENT);' $@) -eq 1 \
		|| { echo "no single miss stream in $<"; rm -f $@; exit 1; }

$(METAL_THROTTLED_DIR)/sim/bench.f: eco/metal/entries.mk
$(METAL_THROTTLED_DIR)/sim/bench.f: override TB_FILES := $(METAL_TB_DEFINES) $(TB_FILES)

metal-sim-throttled: $(if $(filter $(METAL_SRC),$(METAL_THROTTLED_SRC)),metal-sources)
	rm -f $(METAL_THROTTLED_DIR)/tb/tellin_cpe_tb.sv $(METAL_THROTTLED_DIR)/sim/bench.f $(METAL_THROTTLED_DIR)/sim/full.log
	$(MAKE) --no-print-directory sim SIM_DIR=$(METAL_THROTTLED_DIR)/sim TB_RUNS=full \
	RTL_FILES="$$(echo $(METAL_THROTTLED_SRC)/rtl/*.sv)" TB_MODELS="$(addprefix $(METAL_THROTTLED_SRC)/,$(TB_MODELS))" \
	TB_FILES="$(patsubst %/tellin_cpe_tb.sv,$(METAL_THROTTLED_DIR)/tb/tellin_cpe_tb.sv,$(addprefix $(METAL_THROTTLED_SRC)/,$(TB_FILES)))" \
	|| { grep -h -s -m 5 -E 'BENCH FAIL|ERROR|%Error' $(METAL_THROTTLED_DIR)/sim/full.log; exit 1; }
	grep -h 'stream:' $(METAL_THROTTLED_DIR)/sim/full.log

# Misses of new handles in distinct sets, accepted back to back, read from the host in the order
# of acceptance. The test is included into a copy of the bench top and added to its case list.
METAL_ORDER_SRC ?= $(METAL_SRC)
METAL_ORDER_DIR ?= build/order

.PHONY: metal-sim-order

$(METAL_ORDER_DIR)/tb/tellin_cpe_tb.sv: $(METAL_ORDER_SRC)/tb/tellin_cpe_tb.sv eco/metal/order_test.svh eco/metal/entries.mk
	mkdir -p $(@D)
	sed -e 's/^\( *\)default: model.fail({"unknown test ", test_name});/\1"order": test_allocation_order();\n&/' \
		-e 's/^endmodule$$/`include "order_test.svh"\n\n&/' $< > $@
	test $$(grep -c '^ *"order": test_allocation_order();$$' $@) -eq 1 \
		&& test $$(grep -c '^`include "order_test.svh"$$' $@) -eq 1 \
		|| { echo "no single test case list or module end in $<"; rm -f $@; exit 1; }

$(METAL_ORDER_DIR)/sim/bench.f: eco/metal/entries.mk eco/metal/order_test.svh
$(METAL_ORDER_DIR)/sim/bench.f: override TB_FILES := $(METAL_TB_DEFINES) +incdir+eco/metal $(TB_FILES)

metal-sim-order: $(if $(filter $(METAL_SRC),$(METAL_ORDER_SRC)),metal-sources)
	rm -f $(METAL_ORDER_DIR)/tb/tellin_cpe_tb.sv $(METAL_ORDER_DIR)/sim/bench.f $(METAL_ORDER_DIR)/sim/order.log
	$(MAKE) --no-print-directory sim SIM_DIR=$(METAL_ORDER_DIR)/sim TB_RUNS=order \
	RTL_FILES="$$(echo $(METAL_ORDER_SRC)/rtl/*.sv)" TB_MODELS="$(addprefix $(METAL_ORDER_SRC)/,$(TB_MODELS))" \
	TB_FILES="$(patsubst %/tellin_cpe_tb.sv,$(METAL_ORDER_DIR)/tb/tellin_cpe_tb.sv,$(addprefix $(METAL_ORDER_SRC)/,$(TB_FILES)))" \
	|| { grep -h -s -m 5 -E 'BENCH FAIL|ERROR|%Error' $(METAL_ORDER_DIR)/sim/order.log; exit 1; }
	grep -h 'allocation order:' $(METAL_ORDER_DIR)/sim/order.log

# Lookups of new handles all in set 0xbe, with an update of another new handle of the set after
# about one in three, under a fixed read latency, at the planned tracker count and at 24. No lookup
# may wait past the bound. The test is included into a copy of the bench top for each count, and
# each count runs its own streams, named with their latency and length in cycles.
METAL_ONE_SET_SRC ?= $(METAL_SRC)
METAL_ONE_SET_DIR ?= build/one_set
METAL_ONE_SET_RUNS_16 ?= one_set,read_latency=46,cycles=120000
METAL_ONE_SET_RUNS_24 ?= one_set,read_latency=56,cycles=100000

.PHONY: metal-sim-one-set metal-sim-one-set-16 metal-sim-one-set-24

$(METAL_ONE_SET_DIR)/%/tb/tellin_cpe_tb.sv: $(METAL_ONE_SET_SRC)/tb/tellin_cpe_tb.sv eco/metal/one_set_test.svh eco/metal/entries.mk
	mkdir -p $(@D)
	sed -e 's/^\( *\)tellin_cpe dut (/\1tellin_cpe #(.TRACKER_ENTRIES($*)) dut (/' \
		-e 's/^\( *\)default: model.fail({"unknown test ", test_name});/\1"one_set": test_one_set();\n&/' \
		-e 's/^endmodule$$/`include "one_set_test.svh"\n\n&/' $< > $@
	test $$(grep -c 'TRACKER_ENTRIES($*)) dut (' $@) -eq 1 \
		&& test $$(grep -c '^ *"one_set": test_one_set();$$' $@) -eq 1 \
		&& test $$(grep -c '^`include "one_set_test.svh"$$' $@) -eq 1 \
		|| { echo "no single dut instance, test case list or module end in $<"; rm -f $@; exit 1; }

$(METAL_ONE_SET_DIR)/%/sim/bench.f: override TB_FILES := $(METAL_TB_DEFINES) +incdir+eco/metal $(TB_FILES)

metal-sim-one-set: metal-sim-one-set-16 metal-sim-one-set-24

# A run without its longest-wait line fails as well.
metal-sim-one-set-16 metal-sim-one-set-24: metal-sim-one-set-%: $(if $(filter $(METAL_SRC),$(METAL_ONE_SET_SRC)),metal-sources)
	@dir=$(METAL_ONE_SET_DIR)/$*; failed=0; \
	rm -f $$dir/tb/tellin_cpe_tb.sv $$dir/sim/bench.f $$dir/sim/one_set*.log; \
	$(MAKE) --no-print-directory sim SIM_DIR=$$dir/sim TB_RUNS="$(METAL_ONE_SET_RUNS_$*)" \
	RTL_FILES="$$(echo $(METAL_ONE_SET_SRC)/rtl/*.sv)" TB_MODELS="$(addprefix $(METAL_ONE_SET_SRC)/,$(TB_MODELS))" \
	TB_FILES="$(patsubst %/tellin_cpe_tb.sv,$$dir/tb/tellin_cpe_tb.sv,$(addprefix $(METAL_ONE_SET_SRC)/,$(TB_FILES)))" \
	|| { failed=1; grep -h -s -m 5 -E 'BENCH (ERROR|FAIL)|%Error' $$dir/sim/one_set*.log; }; \
	for run in $(METAL_ONE_SET_RUNS_$*); do \
	  latency=$$(echo $$run | sed -n 's/.*read_latency=\([0-9]*\).*/\1/p'); \
	  grep -h -s -E "^one set: .*, $* tracker entries, read latency $$latency, .*longest wait [0-9]+ cycles" "$$dir/sim/$$run.log" \
	  || { echo "no longest wait at $* entries in $$dir/sim/$$run.log"; failed=1; }; \
	done; exit $$failed
