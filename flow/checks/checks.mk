# threshold mix and utilization of a layout
VT_DEF ?= $(PLACED_DEF)
SLVT_LIMIT_PCT = 35
VT_CHECK = SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) openroad -no_init -exit flow/checks/vt_mix.tcl

.PHONY: check-vt check-vt-negative

check-vt:
	@mkdir -p $(CHECKS_DIR)
	@test -f $(VT_DEF) || { echo "FAIL slvt_share: $(VT_DEF) is missing"; exit 1; }
	@LAYOUT_DEF=$(VT_DEF) CHECK_REPORT=$(CHECKS_DIR)/vt_mix.txt $(VT_CHECK) > $(CHECKS_DIR)/vt_mix.log 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/vt_mix.txt 2>/dev/null; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS slvt_share' $(CHECKS_DIR)/vt_mix.txt; then \
		grep -qs '^FAIL' $(CHECKS_DIR)/vt_mix.txt || echo "FAIL slvt_share: exit $$status, see $(CHECKS_DIR)/vt_mix.log"; exit 1; fi

# every logic cell moved to its SLVT twin must fail the share
check-vt-negative:
	@mkdir -p $(CHECKS_DIR)
	@test -f $(VT_DEF) || { echo "FAIL slvt_share_negative: $(VT_DEF) is missing"; exit 1; }
	@if LAYOUT_DEF=$(VT_DEF) CHECK_REPORT=$(CHECKS_DIR)/vt_mix_slvt.txt CHECK_MUTATION=tests/cases/vt_slvt_swap.tcl \
		$(VT_CHECK) > $(CHECKS_DIR)/vt_mix_slvt.log 2>&1; then \
		echo "FAIL slvt_share_negative: an all-SLVT layout passed"; exit 1; fi
	@if grep -q '^FAIL slvt_share' $(CHECKS_DIR)/vt_mix_slvt.txt; then \
		echo "PASS slvt_share_negative: $$(sed -n 's/^FAIL slvt_share //p' $(CHECKS_DIR)/vt_mix_slvt.txt)"; \
	else echo "FAIL slvt_share_negative: no share failure, see $(CHECKS_DIR)/vt_mix_slvt.log"; exit 1; fi

# instances that the late change added or changed, between the frozen and the changed final netlists
ECO_START_NETLIST ?= $(FLOW_RESULTS)/6_final.v
ECO_FINAL_NETLIST ?= $(ECO_RESULTS)/6_final.v
ECO_COUNT_DEF ?= $(ECO_FINAL_DEF)

.PHONY: check-eco-count check-eco-count-negative

check-eco-count:
	@mkdir -p $(CHECKS_DIR)
	@python3 flow/checks/eco_count.py $(ECO_START_NETLIST) $(ECO_FINAL_NETLIST) $(ECO_COUNT_DEF) $(CHECKS_DIR)/eco_count.txt

# the start netlist with 1,501 buffers more must fail the count
check-eco-count-negative:
	@mkdir -p $(CHECKS_DIR)
	@python3 tests/cases/eco_count_padding.py $(ECO_START_NETLIST) 1501 > $(CHECKS_DIR)/eco_count_padded.v
	@if python3 flow/checks/eco_count.py $(ECO_START_NETLIST) $(CHECKS_DIR)/eco_count_padded.v $(ECO_COUNT_DEF) \
		$(CHECKS_DIR)/eco_count_padded.txt > $(CHECKS_DIR)/eco_count_padded.log 2>&1; then \
		echo "FAIL eco_count_negative: 1,501 added buffers passed the count"; exit 1; fi
	@if grep -q '^FAIL eco_count: 1501 instances' $(CHECKS_DIR)/eco_count_padded.log; then \
		echo "PASS eco_count_negative: $$(sed -n 's/^FAIL eco_count: //p' $(CHECKS_DIR)/eco_count_padded.log)"; \
	else echo "FAIL eco_count_negative: no count failure, see $(CHECKS_DIR)/eco_count_padded.log"; exit 1; fi

# the metal revision against the released layout: spares taken and nets changed, and no cell
# added, removed, resized or moved
METAL_START_DEF ?= $(ECO_FINAL_DEF)
METAL_COUNT_DEF ?= $(METAL_FINAL_DEF)

.PHONY: check-metal-count check-metal-count-negative

check-metal-count:
	@mkdir -p $(CHECKS_DIR)
	@python3 flow/checks/metal_count.py $(METAL_START_DEF) $(METAL_COUNT_DEF) $(CHECKS_DIR)/metal_count.txt

# the final layout with a filler moved and a spare resized must fail the count
check-metal-count-negative:
	@mkdir -p $(CHECKS_DIR)
	@python3 tests/cases/metal_count_moved.py $(METAL_COUNT_DEF) > $(CHECKS_DIR)/metal_count_moved.def
	@if python3 flow/checks/metal_count.py $(METAL_START_DEF) $(CHECKS_DIR)/metal_count_moved.def \
		$(CHECKS_DIR)/metal_count_moved.txt > $(CHECKS_DIR)/metal_count_moved.log 2>&1; then \
		echo "FAIL metal_count_negative: a moved and a resized cell passed the count"; exit 1; fi
	@if grep -q '^FAIL metal_count: 0 added, 0 removed, 1 resized, 1 moved' $(CHECKS_DIR)/metal_count_moved.log; then \
		echo "PASS metal_count_negative: $$(sed -n 's/^FAIL metal_count: //p' $(CHECKS_DIR)/metal_count_moved.log)"; \
	else echo "FAIL metal_count_negative: not the expected failure, see $(CHECKS_DIR)/metal_count_moved.log"; exit 1; fi

# the hand-off abstract against the final layout: size, pins, obstructions, the reserved M7 tracks
LEF_VIEW ?= $(HANDOFF_DIR)/tellin_cpe.lef
LEF_DEF ?= $(HANDOFF_DEF)

.PHONY: check-lef check-lef-negative check-liberty

check-lef:
	@mkdir -p $(CHECKS_DIR)
	@python3 flow/checks/lef_abstract.py $(LEF_VIEW) $(LEF_DEF) $(CHECKS_DIR)/lef_abstract.txt

# an abstract with M7 blocked over the reserved tracks and a moved clock pin must fail
check-lef-negative:
	@mkdir -p $(CHECKS_DIR)
	@python3 tests/cases/lef_blocked_track.py $(LEF_VIEW) > $(CHECKS_DIR)/lef_blocked.lef
	@if python3 flow/checks/lef_abstract.py $(CHECKS_DIR)/lef_blocked.lef $(LEF_DEF) $(CHECKS_DIR)/lef_blocked.txt \
		> $(CHECKS_DIR)/lef_blocked.log 2>&1; then echo "FAIL lef_abstract_negative: the blocked abstract passed"; exit 1; fi
	@if grep -q '^FAIL m7_reserved' $(CHECKS_DIR)/lef_blocked.txt && grep -q '^FAIL pin_shapes' $(CHECKS_DIR)/lef_blocked.txt; then \
		echo "PASS lef_abstract_negative: reserved tracks and the moved pin both failed"; \
	else echo "FAIL lef_abstract_negative: see $(CHECKS_DIR)/lef_blocked.txt"; exit 1; fi

# each timing model against the layout's own timing of a few port paths, a corner a session
check-liberty:
	@mkdir -p $(CHECKS_DIR)/liberty
	@for corner in slow typical fast; do \
		case $$corner in slow) libs="$(SLOW_LIBS)";; typical) libs="$(TYPICAL_LIBS)";; fast) libs="$(FAST_LIBS)";; esac; \
		CORNER_LIBS="$$libs" VIEW=layout FINAL_ODB=$(HANDOFF_ODB) FINAL_SPEF=$(HANDOFF_DIR)/tellin_cpe_$$corner.spef \
		SLACK_FILE=$(CHECKS_DIR)/liberty/layout_$$corner.txt WRAPPER=$(CHECKS_DIR)/liberty/wrapper.v \
		$(LAYOUT_TOOL) -exit flow/checks/liberty_ports.tcl > $(CHECKS_DIR)/liberty/layout_$$corner.log 2>&1 || exit 1; \
		CORNER_LIBS="" VIEW=model VIEW_LIB=$(HANDOFF_DIR)/tellin_cpe_$$corner.lib \
		SLACK_FILE=$(CHECKS_DIR)/liberty/model_$$corner.txt WRAPPER=$(CHECKS_DIR)/liberty/wrapper.v \
		$(LAYOUT_TOOL) -exit flow/checks/liberty_ports.tcl > $(CHECKS_DIR)/liberty/model_$$corner.log 2>&1 || exit 1; \
	done
	@python3 flow/checks/liberty_compare.py $(CHECKS_DIR)/liberty | tee $(CHECKS_DIR)/liberty_ports.txt

# the hand-off SDC read back in a plain timer with the hand-off netlist and SPEF, a mode and corner
# a session, its port budgets against the sign-off form of the same constraints; the two modes run
# side by side
HANDOFF_SDC_DIR = $(CHECKS_DIR)/handoff_sdc
HANDOFF_SDC_TOLERANCE_PS = 1
HANDOFF_SDC_CORNERS = slow typical fast
HANDOFF_SDC_SESSION = CHECK_NETLIST=$(HANDOFF_DIR)/tellin_cpe.v SLACK_TOLERANCE_PS=$(HANDOFF_SDC_TOLERANCE_PS) \
	sta -no_splash -exit flow/checks/handoff_sdc.tcl

.PHONY: check-handoff-sdc check-handoff-sdc-negative

check-handoff-sdc:
	@rm -rf $(HANDOFF_SDC_DIR)
	@mkdir -p $(HANDOFF_SDC_DIR)
	@for mode in func shift; do \
		for corner in $(HANDOFF_SDC_CORNERS); do \
			case $$corner in slow) libs="$(SLOW_LIBS)";; typical) libs="$(TYPICAL_LIBS)";; fast) libs="$(FAST_LIBS)";; esac; \
			for form in handoff signoff; do \
				case $$form in handoff) sdc=$(HANDOFF_DIR)/tellin_cpe_$$mode.sdc;; signoff) sdc=flow/constraints/$$mode.sdc;; esac; \
				log=$(HANDOFF_SDC_DIR)/$${form}_$${mode}_$$corner.log; \
				CORNER=$$corner SDC_MODE=$$mode SDC_FORM=$$form CORNER_LIBS="$$libs" CHECK_SDC=$$sdc \
				CHECK_SPEF=$(HANDOFF_DIR)/tellin_cpe_$$corner.spef SIGNOFF_SDC=flow/constraints/$$mode.sdc \
				CHECK_HANDOFF_SDC=$(HANDOFF_DIR)/tellin_cpe_$$mode.sdc \
				HANDOFF_RESULTS=$(HANDOFF_SDC_DIR)/handoff_$${mode}_$$corner.txt \
				$(HANDOFF_SDC_SESSION) > $$log 2>&1; code=$$?; \
				grep -E '^(PASS|FAIL)' $$log; \
				if [ $$code -ne 0 ]; then \
					grep -q '^FAIL' $$log || printf "FAIL %-14s %-5s %-7s %s\n" session $$mode $$corner "the $$form form ended with exit $$code, see $$log"; \
					break; \
				fi; \
			done; \
		done > $(HANDOFF_SDC_DIR)/$$mode.txt & \
	done; wait
	@cat $(HANDOFF_SDC_DIR)/func.txt $(HANDOFF_SDC_DIR)/shift.txt
	@if grep -q '^FAIL' $(HANDOFF_SDC_DIR)/func.txt $(HANDOFF_SDC_DIR)/shift.txt; then echo "FAIL handoff_sdc"; exit 1; fi
	@echo "PASS handoff_sdc: func and shift at $(HANDOFF_SDC_CORNERS)"

# a hand-off SDC that sources a file missing on the chip team's machine must fail the read-back
check-handoff-sdc-negative:
	@rm -rf $(HANDOFF_SDC_DIR)_negative
	@mkdir -p $(HANDOFF_SDC_DIR)_negative
	@python3 tests/cases/sdc_missing_source.py $(HANDOFF_DIR)/tellin_cpe_func.sdc > $(HANDOFF_SDC_DIR)_negative/tellin_cpe_func.sdc
	@if CORNER=slow SDC_MODE=func SDC_FORM=handoff CORNER_LIBS="$(SLOW_LIBS)" CHECK_SDC=$(HANDOFF_SDC_DIR)_negative/tellin_cpe_func.sdc \
		CHECK_SPEF=$(HANDOFF_DIR)/tellin_cpe_slow.spef SIGNOFF_SDC=flow/constraints/func.sdc \
		HANDOFF_RESULTS=$(HANDOFF_SDC_DIR)_negative/results.txt $(HANDOFF_SDC_SESSION) > $(HANDOFF_SDC_DIR)_negative/check.log 2>&1; then \
		echo "FAIL handoff_sdc_negative: an SDC that sources a missing file passed"; exit 1; fi
	@if grep -q '^FAIL sdc_read .*/nonexistent/' $(HANDOFF_SDC_DIR)_negative/check.log; then \
		echo "PASS handoff_sdc_negative: $$(sed -n 's/^FAIL sdc_read .*[.]sdc: /the read failed, /p' $(HANDOFF_SDC_DIR)_negative/check.log)"; \
	else echo "FAIL handoff_sdc_negative: no read failure, see $(HANDOFF_SDC_DIR)_negative/check.log"; exit 1; fi
