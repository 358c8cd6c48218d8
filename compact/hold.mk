# hold targets of the compact derivative

# register-class hold buffers of a layout repaired on global-route parasitics, by the launch and
# capture of their paths, timed before repair on the tree stage's layout at FF after a global route
REGISTER_HOLD_ODB ?= $(COMPACT_RESULTS)/5_1_grt.odb
REGISTER_HOLD_BEFORE ?= $(COMPACT_RESULTS)/4_cts.odb
REGISTER_HOLD_DIR ?= $(COMPACT_CHECKS)
REGISTER_HOLD_COUNT = CORNER_LIBS="$(FAST_LIBS)" REGISTER_HOLD_SDC=$(FLOW_SDC) TEST_PINS_FREE=1 PLATFORM_DIR=$(KIT_DIR) \
	REGISTER_HOLD_ODB=$(REGISTER_HOLD_ODB) REGISTER_HOLD_BEFORE=$(REGISTER_HOLD_BEFORE) \
	$(LAYOUT_TOOL) -threads $(THREADS) -exit flow/checks/register_hold_count.tcl

.PHONY: register-hold-count register-hold-count-negative

register-hold-count:
	@mkdir -p $(REGISTER_HOLD_DIR)
	@for odb in $(REGISTER_HOLD_ODB) $(REGISTER_HOLD_BEFORE); do \
		test -f $$odb || { echo "FAIL register_hold_count: $$odb is missing"; exit 1; }; done
	@REGISTER_HOLD_STEP=buffers REGISTER_HOLD_LIST=$(REGISTER_HOLD_DIR)/register_hold_buffers.list \
		CHECK_REPORT=$(REGISTER_HOLD_DIR)/register_hold_buffers.txt $(REGISTER_HOLD_COUNT) \
		> $(REGISTER_HOLD_DIR)/register_hold_buffers.log 2>&1 || \
		{ cat $(REGISTER_HOLD_DIR)/register_hold_buffers.txt 2>/dev/null; \
		echo "FAIL register_hold_count: no buffer list, see $(REGISTER_HOLD_DIR)/register_hold_buffers.log"; exit 1; }
	@REGISTER_HOLD_STEP=timing REGISTER_HOLD_LIST=$(REGISTER_HOLD_DIR)/register_hold_buffers.list \
		CHECK_REPORT=$(REGISTER_HOLD_DIR)/register_hold_count.txt $(REGISTER_HOLD_COUNT) \
		> $(REGISTER_HOLD_DIR)/register_hold_count.log 2>&1; \
	status=$$?; cat $(REGISTER_HOLD_DIR)/register_hold_count.txt 2>/dev/null; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS register_hold_count' $(REGISTER_HOLD_DIR)/register_hold_count.txt; then \
		grep -qs '^FAIL' $(REGISTER_HOLD_DIR)/register_hold_count.txt || \
		echo "FAIL register_hold_count: exit $$status, see $(REGISTER_HOLD_DIR)/register_hold_count.log"; exit 1; fi

# a buffer under a hold repair name in front of a flop's clock pin has no class, and must fail
register-hold-count-negative:
	@mkdir -p $(REGISTER_HOLD_DIR)/register_hold_negative
	@test -f $(REGISTER_HOLD_ODB) || { echo "FAIL register_hold_count_negative: $(REGISTER_HOLD_ODB) is missing"; exit 1; }
	@rm -f $(REGISTER_HOLD_DIR)/register_hold_negative/clock_pin.txt
	@if REGISTER_HOLD_STEP=buffers REGISTER_HOLD_LIST=$(REGISTER_HOLD_DIR)/register_hold_negative/clock_pin.list \
		CHECK_MUTATION=tests/cases/hold_buffer_on_clock.tcl CHECK_REPORT=$(REGISTER_HOLD_DIR)/register_hold_negative/clock_pin.txt \
		$(REGISTER_HOLD_COUNT) > $(REGISTER_HOLD_DIR)/register_hold_negative/clock_pin.log 2>&1; then \
		echo "FAIL register_hold_count_negative: a hold buffer on a clock pin passed"; exit 1; fi
	@grep -q '^FAIL register_hold_buffers .* of no class (hold999999 first)$$' $(REGISTER_HOLD_DIR)/register_hold_negative/clock_pin.txt || \
		{ echo "FAIL register_hold_count_negative: the buffer on a clock pin was not named, see $(REGISTER_HOLD_DIR)/register_hold_negative/clock_pin.log"; exit 1; }
	@echo "PASS register_hold_count_negative: $$(grep '^FAIL register_hold_buffers' $(REGISTER_HOLD_DIR)/register_hold_negative/clock_pin.txt | cut -d' ' -f3-)"
