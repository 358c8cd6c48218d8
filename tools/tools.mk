-include tools/orfs.mk

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy

RTL_FILES := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := flow/constraints/func.sdc

# synthesis
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/tellin_cpe.v
SYNTH_MACROS ?= fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64

.PHONY: synth equivalence

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/cell_count.txt

$(SYNTH_NETLIST): tools/synth.tcl $(FUNC_SDC) $(RTL_FILES)
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) TRACKER_ENTRIES=$(TRACKER_ENTRIES) \
	SYNTH_RTL="$(RTL_FILES)" SYNTH_MACROS="$(SYNTH_MACROS)" SYNTH_SDC=$(FUNC_SDC) SYNTH_DIR=$(SYNTH_DIR) \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cp $(FUNC_SDC) $(SYNTH_DIR)/tellin_cpe.sdc

# cell count, buffers and ties aside, with the SLVT share of all standard cells
$(SYNTH_DIR)/cell_count.txt: $(SYNTH_NETLIST)
	@awk '$$1 ~ /_ASAP7_75t_/ && $$3 == "(" { cells++; if ($$1 ~ /^(BUF|HB|TIEHI|TIELO)/) spare++; if ($$1 ~ /_SL$$/) slvt++ } \
	$$1 ~ /^fake/ && $$3 == "(" { macros++ } \
	END { printf "entries %s\nmacros %d\ncells %d\nbuffers_ties %d\nlogic_cells %d\nslvt_pct %.1f\n", \
	"$(TRACKER_ENTRIES)", macros, cells, spare, cells - spare, 100 * slvt / cells }' $< > $@
	@awk '$$NF ~ /^fake/ { macro += $$2 } /^area/ { total = $$2 } \
	END { printf "cell_area_um2 %.1f\ntotal_area_um2 %.1f\n", total - macro, total }' $(SYNTH_DIR)/cells.rpt >> $@
	@awk '/^wns/ { print "wns_ps", $$2 } /^tns/ { print "tns_ps", $$2 }' $(SYNTH_DIR)/timing.rpt >> $@
	@grep -h -o "FLOW-040\] .*" $(SYNTH_DIR)/synth.log >> $@ || true
	@cat $@

# placed views for the early checks and equivalence
FLOW_RESULTS ?= build/flow/results/asap7/tellin_cpe/base
PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb
PLACED_DEF ?= $(FLOW_RESULTS)/3_place.def
PLACED_NETLIST ?= $(FLOW_RESULTS)/3_place.v

$(PLACED_DEF) $(PLACED_NETLIST) &: $(PLACED_ODB)
	PLACED_ODB=$< PLACED_DEF=$(PLACED_DEF) PLACED_NETLIST=$(PLACED_NETLIST) \
	$(LAYPNR) -exit -no_init tools/placed_views.tcl > $(FLOW_RESULTS)/placed_views.log 2>&1 \
	|| { tail -20 $(FLOW_RESULTS)/placed_views.log; exit 1; }

# equivalence of the last netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below.
EQ_NETLIST ?= $(FLOW_RESULTS)/3_3_place_gp.v
EQ_DIR = $(shell readlink -f $(SYNTH_DIR))/eqcheck
EQ_WALL_S ?= 3600

# the flow may size cells into any Vt, so the check reads every slow-corner library
EQ_LIBS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*)) \
	$(filter $(addprefix %/,$(SYNTH_MACROS:=.lib)),$(file < $(SYNTH_DIR)/liberty.txt))

equivalence: $(SYNTH_NETLIST)
	test -f $(EQ_NETLIST) || { echo "$(EQ_NETLIST) is missing"; exit 1; }
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top tellin_cpe -G TRACKER_ENTRIES=$(TRACKER_ENTRIES) \
	$(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	--remove-port scan_out --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) \
	> $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	perl -0pe 's/(module\s+tellin_cpe\s*\([^;]*?)\bscan_out\s*,\s*/$$1/s; \
	s/(module\s+tellin_cpe\s*\([^;]*?),\s*scan_out\s*\)/$$1)/s; \
	s/\boutput\s+\[15:0\]\s+scan_out\s*;/wire [15:0] scan_out;/' $(EQ_NETLIST) > $(EQ_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	golden_x=free; \
	if grep -E "^(x|undriven|full_case|parallel_case) " $(EQ_DIR)/in/ref.findings; then golden_x=dont_care; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: tellin_cpe"; \
	  echo "verilog_design2_top: tellin_cpe"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQ_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; exit $$status

comma := ,
-include tools/checks.mk
