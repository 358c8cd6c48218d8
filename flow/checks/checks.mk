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

# the hand-off abstract against the final layout: size, pins, obstructions, the reserved M7 tracks
# and the spacing to them under the kit's M7 rules
LEF_VIEW ?= $(HANDOFF_DIR)/tellin_cpe.lef
LEF_DEF ?= $(HANDOFF_DEF)
LEF_TECH ?= $(KIT_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: check-lef check-lef-negative check-liberty

check-lef:
	@mkdir -p $(CHECKS_DIR)
	@python3 flow/checks/lef_abstract.py $(LEF_VIEW) $(LEF_DEF) $(CHECKS_DIR)/lef_abstract.txt $(LEF_TECH)

# an abstract with M7 blocked over the reserved tracks and a moved clock pin must fail, and so must
# one with a single strip brought within spacing of a reserved track, on that strip alone
check-lef-negative:
	@mkdir -p $(CHECKS_DIR)
	@python3 tests/cases/lef_blocked_track.py $(LEF_VIEW) > $(CHECKS_DIR)/lef_blocked.lef
	@if python3 flow/checks/lef_abstract.py $(CHECKS_DIR)/lef_blocked.lef $(LEF_DEF) $(CHECKS_DIR)/lef_blocked.txt $(LEF_TECH) \
		> $(CHECKS_DIR)/lef_blocked.log 2>&1; then echo "FAIL lef_abstract_negative: the blocked abstract passed"; exit 1; fi
	@if grep -q '^FAIL m7_reserved' $(CHECKS_DIR)/lef_blocked.txt && grep -q '^FAIL pin_shapes' $(CHECKS_DIR)/lef_blocked.txt; then \
		echo "PASS lef_abstract_negative: reserved tracks and the moved pin both failed"; \
	else echo "FAIL lef_abstract_negative: see $(CHECKS_DIR)/lef_blocked.txt"; exit 1; fi
	@python3 tests/cases/lef_blocked_track.py $(LEF_VIEW) near > $(CHECKS_DIR)/lef_near.lef
	@if python3 flow/checks/lef_abstract.py $(CHECKS_DIR)/lef_near.lef $(LEF_DEF) $(CHECKS_DIR)/lef_near.txt $(LEF_TECH) \
		> $(CHECKS_DIR)/lef_near.log 2>&1; then echo "FAIL lef_abstract_negative: a strip within spacing of a reserved track passed"; exit 1; fi
	@if grep -q '^FAIL m7_reserved .* 0 M7 obstructions on them, 1 within spacing of them' $(CHECKS_DIR)/lef_near.txt; then \
		echo "PASS lef_abstract_negative: the strip within spacing of a reserved track failed"; \
	else echo "FAIL lef_abstract_negative: not the one strip within spacing, see $(CHECKS_DIR)/lef_near.txt"; exit 1; fi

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
# the pipe to tee drops the comparison's exit status, so the verdict is read back from its report
	@grep -q '^PASS liberty_ports' $(CHECKS_DIR)/liberty_ports.txt

# with LIBERTY_TOLERANCE_PS set, a difference larger than it fails the check; with
# LIBERTY_DERATE_PCT set, both views are timed under that on-chip variation
export LIBERTY_TOLERANCE_PS
export LIBERTY_DERATE_PCT

# the slow model with one input's setup arc moved by 6 ps must fail at 5 ps, on that row and no
# other than the unmoved models already fail on. The input is the one that the unmoved models time
# best, and its arc moves the way their error there leans, because a move against a model error
# (6.0 ps at tcp_lkp_valid on the compact) can cancel it and pass.
LIBERTY_NEGATIVE_DIR = $(CHECKS_DIR)/liberty_shifted

.PHONY: check-liberty-negative

check-liberty-negative:
	@rm -rf $(LIBERTY_NEGATIVE_DIR)
	@mkdir -p $(LIBERTY_NEGATIVE_DIR)
	@for corner in slow typical fast; do \
		test -f $(HANDOFF_DIR)/tellin_cpe_$$corner.lib || { echo "FAIL liberty_ports_negative: no $$corner model in $(HANDOFF_DIR)"; exit 1; }; \
		cp $(HANDOFF_DIR)/tellin_cpe_$$corner.lib $(LIBERTY_NEGATIVE_DIR)/; \
		ln -s $(abspath $(HANDOFF_DIR))/tellin_cpe_$$corner.spef $(LIBERTY_NEGATIVE_DIR)/; \
	done
	@$(MAKE) --no-print-directory check-liberty HANDOFF_DIR=$(LIBERTY_NEGATIVE_DIR) CHECKS_DIR=$(LIBERTY_NEGATIVE_DIR)/unmoved \
		LIBERTY_TOLERANCE_PS=5 > $(LIBERTY_NEGATIVE_DIR)/unmoved.log 2>&1 || true
	@python3 tests/cases/liberty_shifted_arc.py $(HANDOFF_DIR)/tellin_cpe_slow.lib $(LIBERTY_NEGATIVE_DIR)/unmoved/liberty_ports.txt 6 \
		> $(LIBERTY_NEGATIVE_DIR)/tellin_cpe_slow.lib 2> $(LIBERTY_NEGATIVE_DIR)/moved.txt \
		|| { echo "FAIL liberty_ports_negative: $$(tail -n 1 $(LIBERTY_NEGATIVE_DIR)/moved.txt)"; exit 1; }
	@if $(MAKE) --no-print-directory check-liberty HANDOFF_DIR=$(LIBERTY_NEGATIVE_DIR) CHECKS_DIR=$(LIBERTY_NEGATIVE_DIR)/checks \
		LIBERTY_TOLERANCE_PS=5 > $(LIBERTY_NEGATIVE_DIR)/check.log 2>&1; then \
		echo "FAIL liberty_ports_negative: $$(head -n 1 $(LIBERTY_NEGATIVE_DIR)/moved.txt), and the check passed at 5 ps"; exit 1; fi
	@set -- $$(sed -n 's/^moved //p' $(LIBERTY_NEGATIVE_DIR)/moved.txt); port=$$1; expected=$$2; \
	grep ' over$$' $(LIBERTY_NEGATIVE_DIR)/unmoved/liberty_ports.txt | sort > $(LIBERTY_NEGATIVE_DIR)/over_unmoved.txt; \
	grep ' over$$' $(LIBERTY_NEGATIVE_DIR)/checks/liberty_ports.txt | sort > $(LIBERTY_NEGATIVE_DIR)/over_moved.txt; \
	row=$$(awk -v port="$$port" '$$1 == "slow" && $$2 == port && $$3 == "max" && $$NF == "over"' $(LIBERTY_NEGATIVE_DIR)/over_moved.txt); \
	new=$$(comm -13 $(LIBERTY_NEGATIVE_DIR)/over_unmoved.txt $(LIBERTY_NEGATIVE_DIR)/over_moved.txt | wc -l); \
	if test -n "$$row" && test "$$new" -eq 1 && echo "$$row" | awk -v expected="$$expected" '{ d = $$6 - expected; exit !(d < 0.2 && d > -0.2) }' \
		&& grep -q '^FAIL liberty_ports: .* over the 5 ps tolerance$$' $(LIBERTY_NEGATIVE_DIR)/check.log; then \
		echo "PASS liberty_ports_negative: $$(head -n 1 $(LIBERTY_NEGATIVE_DIR)/moved.txt); $$(echo $$row | tr -s ' ')"; \
	else echo "FAIL liberty_ports_negative: the moved arc of $$port was not the one new row over the tolerance at $$expected ps, see $(LIBERTY_NEGATIVE_DIR)/check.log"; exit 1; fi

# every port's setup and hold through each timing model against the layout, a corner a session, with
# the cell arc from one output to another that the layout's path takes, if any. It records and does
# not judge: it fails only when a view is missing or a session or its report does not finish.
LIBERTY_MODEL_DIR ?= $(HANDOFF_DIR)
LIBERTY_ARCS_DIR = $(CHECKS_DIR)/liberty_arcs

.PHONY: liberty-arc-search liberty-arc-search-negative liberty-arc-search-levels

liberty-arc-search:
	@rm -rf $(LIBERTY_ARCS_DIR)
	@mkdir -p $(LIBERTY_ARCS_DIR)
	@for corner in slow typical fast; do \
		case $$corner in slow) libs="$(SLOW_LIBS)";; typical) libs="$(TYPICAL_LIBS)";; fast) libs="$(FAST_LIBS)";; esac; \
		for file in $(HANDOFF_ODB) $(HANDOFF_DIR)/tellin_cpe_$$corner.spef $(LIBERTY_MODEL_DIR)/tellin_cpe_$$corner.lib; do \
			test -s $$file || { echo "FAIL liberty_arcs: no $$file"; exit 1; }; \
		done; \
		CORNER_LIBS="$$libs" VIEW=layout FINAL_ODB=$(HANDOFF_ODB) FINAL_SPEF=$(HANDOFF_DIR)/tellin_cpe_$$corner.spef \
		SLACK_FILE=$(LIBERTY_ARCS_DIR)/layout_$$corner.txt WRAPPER=$(LIBERTY_ARCS_DIR)/wrapper.v \
		$(LAYOUT_TOOL) -exit flow/checks/liberty_arcs.tcl > $(LIBERTY_ARCS_DIR)/layout_$$corner.log 2>&1 \
		&& grep -q '^liberty_arcs: [0-9]* ports timed' $(LIBERTY_ARCS_DIR)/layout_$$corner.log \
		|| { echo "FAIL liberty_arcs: the $$corner layout session did not finish, see $(LIBERTY_ARCS_DIR)/layout_$$corner.log"; exit 1; }; \
		CORNER_LIBS="" VIEW=model VIEW_LIB=$(LIBERTY_MODEL_DIR)/tellin_cpe_$$corner.lib \
		SLACK_FILE=$(LIBERTY_ARCS_DIR)/model_$$corner.txt WRAPPER=$(LIBERTY_ARCS_DIR)/wrapper.v \
		$(LAYOUT_TOOL) -exit flow/checks/liberty_arcs.tcl > $(LIBERTY_ARCS_DIR)/model_$$corner.log 2>&1 \
		&& grep -q '^liberty_arcs: [0-9]* ports timed' $(LIBERTY_ARCS_DIR)/model_$$corner.log \
		|| { echo "FAIL liberty_arcs: the $$corner model session did not finish, see $(LIBERTY_ARCS_DIR)/model_$$corner.log"; exit 1; }; \
	done
	@python3 flow/checks/liberty_arcs.py $(LIBERTY_ARCS_DIR) > $(CHECKS_DIR)/liberty_arcs.txt \
		|| { tail -n 1 $(CHECKS_DIR)/liberty_arcs.txt; exit 1; }
	@sed -n '/^error is/,$$p' $(CHECKS_DIR)/liberty_arcs.txt

# the search must fail on a missing model and on a slack written with a decimal comma
liberty-arc-search-negative:
	@test -s $(LIBERTY_ARCS_DIR)/model_slow.txt || { echo "FAIL liberty_arcs_negative: run liberty-arc-search first"; exit 1; }
	@rm -rf $(LIBERTY_ARCS_DIR)_negative
	@mkdir -p $(LIBERTY_ARCS_DIR)_negative/no_model $(LIBERTY_ARCS_DIR)_negative/garbled
	@if $(MAKE) --no-print-directory liberty-arc-search LIBERTY_MODEL_DIR=$(LIBERTY_ARCS_DIR)_negative/no_model \
		CHECKS_DIR=$(LIBERTY_ARCS_DIR)_negative/no_model > $(LIBERTY_ARCS_DIR)_negative/no_model.log 2>&1; then \
		echo "FAIL liberty_arcs_negative: the search ran without a model"; exit 1; fi
	@cp $(LIBERTY_ARCS_DIR)/*_*.txt $(LIBERTY_ARCS_DIR)_negative/garbled/
	@sed -i '1s/\./,/' $(LIBERTY_ARCS_DIR)_negative/garbled/model_typical.txt
	@if python3 flow/checks/liberty_arcs.py $(LIBERTY_ARCS_DIR)_negative/garbled > $(LIBERTY_ARCS_DIR)_negative/garbled.log 2>&1; then \
		echo "FAIL liberty_arcs_negative: a garbled slack line passed"; exit 1; fi
	@if grep -q '^FAIL liberty_arcs: no .*tellin_cpe_slow.lib' $(LIBERTY_ARCS_DIR)_negative/no_model.log \
		&& grep -q '^FAIL liberty_arcs: .*model_typical.txt line 1 not understood' $(LIBERTY_ARCS_DIR)_negative/garbled.log; then \
		echo "PASS liberty_arcs_negative: the missing model and the garbled line both failed"; \
	else echo "FAIL liberty_arcs_negative: not the expected failures, see $(LIBERTY_ARCS_DIR)_negative"; exit 1; fi

# the search on every level, each under the 5% OCV that its models carry; the base layout's models
# are written for it into its checks folder, as the frozen block hands off none
LIBERTY_BASE_VIEWS = $(CHECKS_DIR)/base/handoff

liberty-arc-search-levels:
	$(MAKE) --no-print-directory handoff-eco HANDOFF_RESULTS=$(FLOW_WORK)/results/asap7/tellin_cpe/base HANDOFF_DIR=$(LIBERTY_BASE_VIEWS)
	$(MAKE) --no-print-directory liberty-arc-search HANDOFF_RESULTS=$(FLOW_WORK)/results/asap7/tellin_cpe/base \
		HANDOFF_DIR=$(LIBERTY_BASE_VIEWS) CHECKS_DIR=$(CHECKS_DIR)/base LIBERTY_DERATE_PCT=5
	$(MAKE) --no-print-directory liberty-arc-search $(ECO_VIEWS) LIBERTY_MODEL_DIR=views LIBERTY_DERATE_PCT=5
	$(MAKE) --no-print-directory liberty-arc-search $(METAL_VIEWS) LIBERTY_MODEL_DIR=views/metal LIBERTY_DERATE_PCT=5
	$(MAKE) --no-print-directory liberty-arc-search $(COMPACT_VIEWS) LIBERTY_MODEL_DIR=views/compact
	$(MAKE) --no-print-directory liberty-arc-search $(GRADE_VIEWS) LIBERTY_MODEL_DIR=views/1ghz

# the hand-off SDC read back in a plain timer with the hand-off netlist and SPEF, a mode and corner
# a session, its port budgets against the sign-off form of the same constraints; the two modes run
# side by side
HANDOFF_SDC_DIR = $(CHECKS_DIR)/handoff_sdc
HANDOFF_SDC_TOLERANCE_PS = 1
HANDOFF_SDC_CORNERS = slow typical fast
HANDOFF_FUNC_SDC ?= flow/constraints/func.sdc
HANDOFF_SDC_SESSION = CHECK_NETLIST=$(HANDOFF_DIR)/tellin_cpe.v SLACK_TOLERANCE_PS=$(HANDOFF_SDC_TOLERANCE_PS) \
	sta -no_splash -exit flow/checks/handoff_sdc.tcl

.PHONY: check-handoff-sdc check-handoff-sdc-negative

check-handoff-sdc:
	@rm -rf $(HANDOFF_SDC_DIR)
	@mkdir -p $(HANDOFF_SDC_DIR)
	@for mode in func shift; do \
		case $$mode in func) mode_sdc=$(HANDOFF_FUNC_SDC);; shift) mode_sdc=flow/constraints/shift.sdc;; esac; \
		for corner in $(HANDOFF_SDC_CORNERS); do \
			case $$corner in slow) libs="$(SLOW_LIBS)";; typical) libs="$(TYPICAL_LIBS)";; fast) libs="$(FAST_LIBS)";; esac; \
			for form in handoff signoff; do \
				case $$form in handoff) sdc=$(HANDOFF_DIR)/tellin_cpe_$$mode.sdc;; signoff) sdc=$$mode_sdc;; esac; \
				log=$(HANDOFF_SDC_DIR)/$${form}_$${mode}_$$corner.log; \
				CORNER=$$corner SDC_MODE=$$mode SDC_FORM=$$form CORNER_LIBS="$$libs" CHECK_SDC=$$sdc \
				CHECK_SPEF=$(HANDOFF_DIR)/tellin_cpe_$$corner.spef SIGNOFF_SDC=$$mode_sdc \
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
		CHECK_SPEF=$(HANDOFF_DIR)/tellin_cpe_slow.spef SIGNOFF_SDC=$(HANDOFF_FUNC_SDC) \
		HANDOFF_RESULTS=$(HANDOFF_SDC_DIR)_negative/results.txt $(HANDOFF_SDC_SESSION) > $(HANDOFF_SDC_DIR)_negative/check.log 2>&1; then \
		echo "FAIL handoff_sdc_negative: an SDC that sources a missing file passed"; exit 1; fi
	@if grep -q '^FAIL sdc_read .*/nonexistent/' $(HANDOFF_SDC_DIR)_negative/check.log; then \
		echo "PASS handoff_sdc_negative: $$(sed -n 's/^FAIL sdc_read .*[.]sdc: /the read failed, /p' $(HANDOFF_SDC_DIR)_negative/check.log)"; \
	else echo "FAIL handoff_sdc_negative: no read failure, see $(HANDOFF_SDC_DIR)_negative/check.log"; exit 1; fi

# hold buffers of a layout by the class of path they sit on, against a count given in HOLD_BUFFER_LIMIT
# and, where HOLD_CLASS_LIMITS gives them (macro=700 scan=1200, say), against counts by class
HOLD_ODB ?= $(FLOW_RESULTS)/6_final.odb
HOLD_CHECK = $(LAYOUT_TOOL) -exit flow/checks/hold_buffers.tcl

.PHONY: check-hold-buffers check-hold-buffers-negative

check-hold-buffers:
	@mkdir -p $(CHECKS_DIR)
	@test -f $(HOLD_ODB) || { echo "FAIL hold_buffers: $(HOLD_ODB) is missing"; exit 1; }
	@HOLD_ODB=$(HOLD_ODB) HOLD_BUFFER_LIMIT=$(HOLD_BUFFER_LIMIT) HOLD_CLASS_LIMITS="$(HOLD_CLASS_LIMITS)" \
		CHECK_REPORT=$(CHECKS_DIR)/hold_buffers.txt $(HOLD_CHECK) > $(CHECKS_DIR)/hold_buffers.log 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/hold_buffers.txt 2>/dev/null; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS hold_buffers' $(CHECKS_DIR)/hold_buffers.txt; then \
		grep -qs '^FAIL' $(CHECKS_DIR)/hold_buffers.txt || echo "FAIL hold_buffers: exit $$status, see $(CHECKS_DIR)/hold_buffers.log"; exit 1; fi

# three layouts that must fail: no limit given, a limit one below the count, and a buffer under a
# hold repair name in front of a clock pin, which is no data path
check-hold-buffers-negative:
	@mkdir -p $(CHECKS_DIR)/hold_negative
	@test -f $(HOLD_ODB) || { echo "FAIL hold_buffers_negative: $(HOLD_ODB) is missing"; exit 1; }
	@rm -f $(CHECKS_DIR)/hold_negative/*.txt
	@if env -u HOLD_BUFFER_LIMIT -u HOLD_CLASS_LIMITS HOLD_ODB=$(HOLD_ODB) CHECK_REPORT=$(CHECKS_DIR)/hold_negative/no_limit.txt \
		$(HOLD_CHECK) > $(CHECKS_DIR)/hold_negative/no_limit.log 2>&1; then \
		echo "FAIL hold_buffers_negative: the check passed without a limit"; exit 1; fi
	@grep -q '^FAIL hold_buffers .*no limit given' $(CHECKS_DIR)/hold_negative/no_limit.txt || \
		{ echo "FAIL hold_buffers_negative: no failure for the missing limit, see $(CHECKS_DIR)/hold_negative/no_limit.log"; exit 1; }
	@count=$$(sed -n 's/^FAIL hold_buffers \([0-9]*\) hold buffers.*/\1/p' $(CHECKS_DIR)/hold_negative/no_limit.txt); \
	[ -n "$$count" ] || { echo "FAIL hold_buffers_negative: no count in $(CHECKS_DIR)/hold_negative/no_limit.txt"; exit 1; }; \
	if env -u HOLD_CLASS_LIMITS HOLD_ODB=$(HOLD_ODB) HOLD_BUFFER_LIMIT=$$((count - 1)) CHECK_REPORT=$(CHECKS_DIR)/hold_negative/below.txt \
		$(HOLD_CHECK) > $(CHECKS_DIR)/hold_negative/below.log 2>&1; then \
		echo "FAIL hold_buffers_negative: $$count buffers passed a limit of $$((count - 1))"; exit 1; fi; \
	grep -q "^FAIL hold_buffers $$count hold buffers .*(limit $$((count - 1)))$$" $(CHECKS_DIR)/hold_negative/below.txt || \
		{ echo "FAIL hold_buffers_negative: no count failure, see $(CHECKS_DIR)/hold_negative/below.log"; exit 1; }; \
	if env -u HOLD_CLASS_LIMITS HOLD_ODB=$(HOLD_ODB) HOLD_BUFFER_LIMIT=$$((count + 1)) CHECK_MUTATION=tests/cases/hold_buffer_on_clock.tcl \
		CHECK_REPORT=$(CHECKS_DIR)/hold_negative/clock_pin.txt $(HOLD_CHECK) > $(CHECKS_DIR)/hold_negative/clock_pin.log 2>&1; then \
		echo "FAIL hold_buffers_negative: a buffer on a clock pin passed"; exit 1; fi; \
	grep -q "^FAIL hold_buffers $$((count + 1)) hold buffers .*(limit $$((count + 1))), 1 of no class (hold999999 first)$$" \
		$(CHECKS_DIR)/hold_negative/clock_pin.txt || \
		{ echo "FAIL hold_buffers_negative: the buffer on a clock pin was not named, see $(CHECKS_DIR)/hold_negative/clock_pin.log"; exit 1; }; \
	echo "PASS hold_buffers_negative: no limit, a limit of $$((count - 1)) for $$count buffers and hold999999 on a clock pin all failed"

# scan inputs and their hold buffers by the clock leaves that launch and capture them, with the clock
# arrivals at the fast corner. The layout's own SPEF is read where one lies beside it, and global-route
# or placement estimates serve otherwise.
SCAN_HOLD_ODB ?= $(FLOW_RESULTS)/6_final.odb
SCAN_HOLD_SPEF ?= $(wildcard $(SCAN_HOLD_ODB:.odb=.spef))
SCAN_HOLD_CHECK = CORNER_LIBS="$(FAST_LIBS)" SCAN_HOLD_SDC=$(FLOW_SDC) TEST_PINS_FREE=1 PLATFORM_DIR=$(KIT_DIR) \
	FLOW_SCRIPTS=flow/scripts $(LAYOUT_TOOL) -threads $(THREADS) -exit flow/checks/scan_hold_classes.tcl

.PHONY: scan-hold-classes scan-hold-classes-negative

scan-hold-classes:
	@mkdir -p $(CHECKS_DIR)
	@test -f $(SCAN_HOLD_ODB) || { echo "FAIL scan_hold_classes: $(SCAN_HOLD_ODB) is missing"; exit 1; }
	@SCAN_HOLD_ODB=$(SCAN_HOLD_ODB) SCAN_HOLD_SPEF=$(SCAN_HOLD_SPEF) CHECK_REPORT=$(CHECKS_DIR)/scan_hold_classes.txt \
		$(SCAN_HOLD_CHECK) > $(CHECKS_DIR)/scan_hold_classes.log 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/scan_hold_classes.txt 2>/dev/null; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS scan_hold_classes' $(CHECKS_DIR)/scan_hold_classes.txt; then \
		grep -qs '^FAIL' $(CHECKS_DIR)/scan_hold_classes.txt || echo "FAIL scan_hold_classes: exit $$status, see $(CHECKS_DIR)/scan_hold_classes.log"; exit 1; fi

# a buffer under a hold repair name in front of a scan flop's clock pin leaves its leaf without a
# class, and must fail
scan-hold-classes-negative:
	@mkdir -p $(CHECKS_DIR)/scan_hold_negative
	@test -f $(SCAN_HOLD_ODB) || { echo "FAIL scan_hold_classes_negative: $(SCAN_HOLD_ODB) is missing"; exit 1; }
	@rm -f $(CHECKS_DIR)/scan_hold_negative/clock_pin.txt
	@if SCAN_HOLD_ODB=$(SCAN_HOLD_ODB) SCAN_HOLD_SPEF=$(SCAN_HOLD_SPEF) CHECK_MUTATION=tests/cases/hold_buffer_on_clock.tcl \
		CHECK_REPORT=$(CHECKS_DIR)/scan_hold_negative/clock_pin.txt $(SCAN_HOLD_CHECK) \
		> $(CHECKS_DIR)/scan_hold_negative/clock_pin.log 2>&1; then \
		echo "FAIL scan_hold_classes_negative: a hold buffer on a clock pin passed"; exit 1; fi
	@grep -q '^FAIL scan_hold_classes .* not classified (hold999999 first)$$' $(CHECKS_DIR)/scan_hold_negative/clock_pin.txt || \
		{ echo "FAIL scan_hold_classes_negative: the buffer on a clock pin was not named, see $(CHECKS_DIR)/scan_hold_negative/clock_pin.log"; exit 1; }
	@echo "PASS scan_hold_classes_negative: $$(grep '^FAIL scan_hold_classes' $(CHECKS_DIR)/scan_hold_negative/clock_pin.txt | cut -d' ' -f3-)"

# signal pins and supply straps of a layout against release 1.1's, whose die may be wider, read from its
# committed abstract, whose pins the abstract check holds to release 1.1's final DEF
PIN_REFERENCE_DEF ?= views/metal/tellin_cpe.lef
PIN_DEF ?= $(FINAL_DEF)

.PHONY: check-pins check-pins-negative

check-pins:
	@mkdir -p $(CHECKS_DIR)
	@python3 flow/checks/pin_compare.py $(PIN_REFERENCE_DEF) $(PIN_DEF) $(CHECKS_DIR)/pin_compare.txt

# the layout with tcp_lkp_valid one track lower and clk and csr_rst_n swapped must fail on both, and
# the layout with the VSS straps one track east and test_mode ten tracks west on the straps and the pitch
check-pins-negative:
	@mkdir -p $(CHECKS_DIR)
	@python3 tests/cases/pin_moved.py $(PIN_DEF) tcp_lkp_valid clk csr_rst_n > $(CHECKS_DIR)/pin_moved.def || \
		{ echo "FAIL pins_negative: the pins of $(PIN_DEF) could not be moved"; exit 1; }
	@if python3 flow/checks/pin_compare.py $(PIN_REFERENCE_DEF) $(CHECKS_DIR)/pin_moved.def $(CHECKS_DIR)/pin_moved.txt \
		> $(CHECKS_DIR)/pin_moved.log 2>&1; then echo "FAIL pins_negative: the moved and swapped pins passed"; exit 1; fi
	@if grep -q '^FAIL pin_west: 1 of .*: tcp_lkp_valid (y [0-9.]* um, not [0-9.]* um)$$' $(CHECKS_DIR)/pin_moved.txt \
		&& grep -q '^FAIL pin_order: 2 of .*: \(clk, csr_rst_n\|csr_rst_n, clk\)$$' $(CHECKS_DIR)/pin_moved.txt \
		&& { ! grep -q 'pin_north_place' $(CHECKS_DIR)/pin_moved.txt \
			|| grep -q '^FAIL pin_north_place: 2 of .*: \(clk .*csr_rst_n\|csr_rst_n .*clk\) ' $(CHECKS_DIR)/pin_moved.txt; } \
		&& [ $$(grep -v '^FAIL pin_north_place' $(CHECKS_DIR)/pin_moved.txt | grep -c '^FAIL') -eq 3 ]; then \
		echo "PASS pins_negative: $$(sed -n 's/^FAIL \(pin_west\|pin_order\|pin_north_place\): /\1 /p' $(CHECKS_DIR)/pin_moved.txt | paste -s -d ';' | sed 's/;/; /')"; \
	else echo "FAIL pins_negative: not the expected failures, see $(CHECKS_DIR)/pin_moved.txt"; exit 1; fi
	@python3 tests/cases/pin_grid_moved.py $(PIN_DEF) VSS test_mode > $(CHECKS_DIR)/pin_grid_moved.def || \
		{ echo "FAIL pin_grid_negative: the straps and pins of $(PIN_DEF) could not be moved"; exit 1; }
	@if python3 flow/checks/pin_compare.py $(PIN_REFERENCE_DEF) $(CHECKS_DIR)/pin_grid_moved.def $(CHECKS_DIR)/pin_grid_moved.txt \
		> $(CHECKS_DIR)/pin_grid_moved.log 2>&1; then echo "FAIL pin_grid_negative: the moved straps and north pin passed"; exit 1; fi
	@if grep -q '^FAIL supply_straps: .*VSS none at x [0-9.]* um' $(CHECKS_DIR)/pin_grid_moved.txt \
		&& ! grep -q '^FAIL supply_straps: .*VDD' $(CHECKS_DIR)/pin_grid_moved.txt \
		&& grep -q '^FAIL pin_north_pitch: 2 of .*: [^ ]* to test_mode [0-9.]* um, test_mode to ' $(CHECKS_DIR)/pin_grid_moved.txt \
		&& { ! grep -q 'pin_north_place' $(CHECKS_DIR)/pin_grid_moved.txt \
			|| grep -q '^FAIL pin_north_place: 1 of .*: test_mode ' $(CHECKS_DIR)/pin_grid_moved.txt; } \
		&& [ $$(grep -v '^FAIL pin_north_place' $(CHECKS_DIR)/pin_grid_moved.txt | grep -c '^FAIL') -eq 3 ]; then \
		echo "PASS pin_grid_negative: $$(sed -n 's/^FAIL \(supply_straps\|pin_north_pitch\|pin_north_place\): \([^,]*\),.*/\1 \2/p' $(CHECKS_DIR)/pin_grid_moved.txt | paste -s -d ';' | sed 's/;/; /')"; \
	else echo "FAIL pin_grid_negative: not the expected failures, see $(CHECKS_DIR)/pin_grid_moved.txt"; exit 1; fi

.PHONY: check-hold-classes-negative clock-report-negative

# the largest class given a limit one below its count, the others theirs and the total its own,
# must fail that class alone; every class at its count and the total one below must fail the total
check-hold-classes-negative:
	@mkdir -p $(CHECKS_DIR)/hold_negative
	@test -f $(HOLD_ODB) || { echo "FAIL hold_classes_negative: $(HOLD_ODB) is missing"; exit 1; }
	@rm -f $(CHECKS_DIR)/hold_negative/class_*.txt
	@env -u HOLD_CLASS_LIMITS HOLD_ODB=$(HOLD_ODB) HOLD_BUFFER_LIMIT=999999 CHECK_REPORT=$(CHECKS_DIR)/hold_negative/class_counts.txt \
		$(HOLD_CHECK) > $(CHECKS_DIR)/hold_negative/class_counts.log 2>&1 || \
		{ echo "FAIL hold_classes_negative: no class counts, see $(CHECKS_DIR)/hold_negative/class_counts.log"; exit 1; }
	@counts=$$(awk '$$1 ~ /^(macro|scan|port|register)$$/ { printf "%s=%s ", $$1, $$2 }' $(CHECKS_DIR)/hold_negative/class_counts.txt); \
	total=$$(awk '$$1 == "total" { print $$2 }' $(CHECKS_DIR)/hold_negative/class_counts.txt); \
	largest=$$(awk '$$1 ~ /^(macro|scan|port|register)$$/ && $$2 > most { most = $$2; name = $$1 } END { print name }' \
		$(CHECKS_DIR)/hold_negative/class_counts.txt); \
	[ $$(echo $$counts | wc -w) -eq 4 ] && [ -n "$$total" ] && [ -n "$$largest" ] || \
		{ echo "FAIL hold_classes_negative: no class counts in $(CHECKS_DIR)/hold_negative/class_counts.txt"; exit 1; }; \
	count=$$(echo " $$counts" | sed -n "s/.* $$largest=\([0-9]*\).*/\1/p"); \
	under=$$(echo " $$counts" | sed "s/ $$largest=[0-9]*/ $$largest=$$((count - 1))/"); \
	if HOLD_ODB=$(HOLD_ODB) HOLD_BUFFER_LIMIT=$$total HOLD_CLASS_LIMITS="$$under" \
		CHECK_REPORT=$(CHECKS_DIR)/hold_negative/class_under.txt $(HOLD_CHECK) > $(CHECKS_DIR)/hold_negative/class_under.log 2>&1; then \
		echo "FAIL hold_classes_negative: $$count $$largest buffers passed a class limit of $$((count - 1))"; exit 1; fi; \
	[ $$(grep -c '^FAIL hold_class ' $(CHECKS_DIR)/hold_negative/class_under.txt) -eq 1 ] && \
	[ $$(grep -c '^PASS hold_class ' $(CHECKS_DIR)/hold_negative/class_under.txt) -eq 3 ] && \
	grep -q "^FAIL hold_class $$largest $$count hold buffers (limit $$((count - 1)))$$" $(CHECKS_DIR)/hold_negative/class_under.txt && \
	grep -q "^FAIL hold_buffers $$total hold buffers .*(limit $$total), over the class limit: $$largest$$" \
		$(CHECKS_DIR)/hold_negative/class_under.txt || \
		{ echo "FAIL hold_classes_negative: not the $$largest class alone, see $(CHECKS_DIR)/hold_negative/class_under.txt"; exit 1; }; \
	if HOLD_ODB=$(HOLD_ODB) HOLD_BUFFER_LIMIT=$$((total - 1)) HOLD_CLASS_LIMITS="$$counts" \
		CHECK_REPORT=$(CHECKS_DIR)/hold_negative/class_total.txt $(HOLD_CHECK) > $(CHECKS_DIR)/hold_negative/class_total.log 2>&1; then \
		echo "FAIL hold_classes_negative: $$total buffers passed a total of $$((total - 1)) under class limits"; exit 1; fi; \
	[ $$(grep -c '^PASS hold_class ' $(CHECKS_DIR)/hold_negative/class_total.txt) -eq 4 ] && \
	grep -q "^FAIL hold_buffers $$total hold buffers .*(limit $$((total - 1)))$$" $(CHECKS_DIR)/hold_negative/class_total.txt || \
		{ echo "FAIL hold_classes_negative: no total failure, see $(CHECKS_DIR)/hold_negative/class_total.txt"; exit 1; }; \
	echo "PASS hold_classes_negative: $$largest at $$count over a limit of $$((count - 1)) failed alone, and $$total over a total of $$((total - 1)) failed with every class at its count"

# the buffer in front of an SRAM's clock pin swapped for the smallest RVT buffer must fail the
# tree's slew limit at the slow corner, and an SRAM clock pin taken off its net must fail its arrival
clock-report-negative:
	@mkdir -p $(CHECKS_DIR)
	@test -f $(CLOCK_ODB) || { echo "FAIL tree_slew_negative: $(CLOCK_ODB) is missing"; exit 1; }
	@test -n "$(TREE_SLEW_LIMIT_PS)" || { echo "FAIL tree_slew_negative: no limit given in TREE_SLEW_LIMIT_PS"; exit 1; }
	@rm -f $(CHECKS_DIR)/clock_tree_weak.txt
	@if CORNER=slow CORNER_LIBS="$(SLOW_LIBS)" LAYOUT_ODB=$(CLOCK_ODB) CLOCK_SDC=$(FLOW_SDC) PLATFORM_DIR=$(KIT_DIR) \
		FLOW_SCRIPTS=flow/scripts CLOCK_REPORT=$(CHECKS_DIR)/clock_tree_weak.txt TREE_SLEW_LIMIT_PS=$(TREE_SLEW_LIMIT_PS) \
		CHECK_MUTATION=tests/cases/clock_weak_held_macro_buffer.tcl \
		$(LAYOUT_TOOL) -exit flow/checks/clock_tree.tcl > $(CHECKS_DIR)/clock_tree_weak.log 2>&1; then \
		echo "FAIL tree_slew_negative: a weak buffer on an SRAM clock pin passed"; exit 1; fi
	@buffer=$$(sed -n 's/^weak clock buffer \([^ ]*\) .* drives \([^ ]*\)$$/\1/p' $(CHECKS_DIR)/clock_tree_weak.log); \
	macro_pin=$$(sed -n 's/^weak clock buffer \([^ ]*\) .* drives \([^ ]*\)$$/\2/p' $(CHECKS_DIR)/clock_tree_weak.log); \
	if [ -n "$$buffer" ] && grep -q -e "^FAIL tree_slew slow: .* at $$buffer/Y$$" -e "^FAIL tree_slew slow: .* at $$macro_pin$$" \
		$(CHECKS_DIR)/clock_tree_weak.txt; then \
		echo "PASS tree_slew_negative: $$(sed -n 's/^FAIL tree_slew slow: //p' $(CHECKS_DIR)/clock_tree_weak.txt)"; \
	else echo "FAIL tree_slew_negative: the weak buffer was not the worst pin, see $(CHECKS_DIR)/clock_tree_weak.log"; exit 1; fi
	@rm -f $(CHECKS_DIR)/clock_tree_unclocked.txt
	@if CORNER=slow CORNER_LIBS="$(SLOW_LIBS)" LAYOUT_ODB=$(CLOCK_ODB) CLOCK_SDC=$(FLOW_SDC) PLATFORM_DIR=$(KIT_DIR) \
		FLOW_SCRIPTS=flow/scripts CLOCK_REPORT=$(CHECKS_DIR)/clock_tree_unclocked.txt TREE_SLEW_LIMIT_PS=$(TREE_SLEW_LIMIT_PS) \
		CHECK_MUTATION=tests/cases/clock_macro_unclocked.tcl \
		$(LAYOUT_TOOL) -exit flow/checks/clock_tree.tcl > $(CHECKS_DIR)/clock_tree_unclocked.log 2>&1; then \
		echo "FAIL macro_clock_negative: an SRAM clock pin without a clock passed"; exit 1; fi
	@macro_pin=$$(sed -n 's/^unclocked macro pin \([^ ]*\) taken off .*$$/\1/p' $(CHECKS_DIR)/clock_tree_unclocked.log); \
	if [ -n "$$macro_pin" ] && grep -q -F "$$macro_pin without a clock arrival" $(CHECKS_DIR)/clock_tree_unclocked.txt \
		&& grep -q '^FAIL macro_clock slow: ' $(CHECKS_DIR)/clock_tree_unclocked.txt; then \
		echo "PASS macro_clock_negative: $$(sed -n 's/^FAIL macro_clock slow: //p' $(CHECKS_DIR)/clock_tree_unclocked.txt)"; \
	else echo "FAIL macro_clock_negative: the unclocked pin was not named, see $(CHECKS_DIR)/clock_tree_unclocked.log"; exit 1; fi

# band and strip densities, measured by the floorplan check where a level's settings give
# BAND_DENSITY_LIMIT: every figure must be there, and flops stacked along the east core edge over
# half the strip's area must fail the east strip
.PHONY: check-floorplan-bands check-floorplan-bands-negative

check-floorplan-bands: check-floorplan
	@test $$(grep -c '^PASS band_density' $(CHECKS_DIR)/floorplan_targets.txt) -eq 5 || \
		{ echo "FAIL band_density: not five passing band figures, see $(CHECKS_DIR)/floorplan_targets.txt"; exit 1; }
	@grep '^PASS band_density' $(CHECKS_DIR)/floorplan_targets.txt

check-floorplan-bands-negative: $(filter-out $(FINAL_DEF) $(ECO_FINAL_DEF),$(FLOORPLAN_DEF))
	@mkdir -p $(CHECKS_DIR)
	@if CHECK_REPORT=$(CHECKS_DIR)/floorplan_strip_filled.txt CHECK_MUTATION=tests/cases/floorplan_east_strip_filled.tcl \
		$(FLOORPLAN_CHECK) > $(CHECKS_DIR)/floorplan_strip_filled.log 2>&1; then \
		echo "FAIL band_density_negative: the filled east strip passed"; exit 1; fi
	@if grep -q '^FAIL band_density *east strip' $(CHECKS_DIR)/floorplan_strip_filled.txt; then \
		echo "PASS band_density_negative: $$(sed -n 's/^FAIL band_density *//p' $(CHECKS_DIR)/floorplan_strip_filled.txt)"; \
	else echo "FAIL band_density_negative: no east strip failure, see $(CHECKS_DIR)/floorplan_strip_filled.log"; exit 1; fi

# M8 and M9 of the final GDS over the whole die: every edge at least 40 nm long, and every gap at
# least the kit's spacing for its edges, measured corner to corner too (flow/checks/short_edges.py)
SUPPLY_GDS ?= $(FLOW_RESULTS)/6_final.gds
SHORT_EDGES = $(or $(PYTHON_EXE),python3) flow/checks/short_edges.py

.PHONY: check-short-edges check-short-edges-negative

check-short-edges:
	@mkdir -p $(CHECKS_DIR)
	@$(SHORT_EDGES) $(SUPPLY_GDS) tellin_cpe $(CHECKS_DIR)/short_edges.txt

# the GDS with an M9 pad 29 nm past a strap's end and an M8 square 30 nm off a corner in x and y
# must fail both the length and the gap
check-short-edges-negative:
	@mkdir -p $(CHECKS_DIR)
	@$(or $(PYTHON_EXE),python3) tests/cases/short_edges_faults.py $(SUPPLY_GDS) tellin_cpe \
		$(CHECKS_DIR)/short_edges_faults.gds > $(CHECKS_DIR)/short_edges_faults.log 2>&1 \
		|| { echo "FAIL short_edges_negative: the faults were not drawn, see $(CHECKS_DIR)/short_edges_faults.log"; exit 1; }
	@if $(SHORT_EDGES) $(CHECKS_DIR)/short_edges_faults.gds tellin_cpe $(CHECKS_DIR)/short_edges_faults.txt \
		>> $(CHECKS_DIR)/short_edges_faults.log 2>&1; then \
		echo "FAIL short_edges_negative: the drawn faults passed"; exit 1; fi
	@if grep -q '^FAIL M9_length: 2 edges' $(CHECKS_DIR)/short_edges_faults.txt \
		&& grep -q '^FAIL M8_short_edge_gaps: .* 42 nm' $(CHECKS_DIR)/short_edges_faults.txt; then \
		echo "PASS short_edges_negative: $$(grep -h '^FAIL' $(CHECKS_DIR)/short_edges_faults.txt | tr '\n' ' ')"; \
	else echo "FAIL short_edges_negative: not both faults found, see $(CHECKS_DIR)/short_edges_faults.log"; exit 1; fi
