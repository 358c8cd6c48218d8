export PLATFORM = asap7
export DESIGN_NAME = tellin_cpe
export DESIGN_NICKNAME = tellin_cpe

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
export TOOL_SCRIPTS = $(PROJECT_DIR)/tools

# libraries
export CORNER = WC
export CORNERS = slow fast
export ASAP7_USE_VT = LVT SLVT RVT
MACRO_MASTERS = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl
export GDS_ALLOW_EMPTY = fake.*

# the platform assigns this list after the design's settings, so it takes override;
# RVT is read only for the divider's clock gate and the port drivers of the constraints
# registers and clock gates stay LVT, as the plan has them
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* *_ASAP7_75t_R \
	SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/tellin_cpe.v
export SDC_FILE ?= $(PROJECT_DIR)/flow/constraints/func.sdc

# scan_en and test_mode switch in the flow, so that shift paths get hold repair
export TEST_PINS_FREE = 1

# the hooks read their settings in later stages too
export KEEP_VARS = 1

# floorplan: 287 x 191 um core, 2.16 um (8 rows) to the die edge
export DIE_AREA = 0 0 291.32 195.32
export CORE_AREA = 2.16 2.16 289.16 193.16
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACE_HALO = 0.4 0.54
export MACRO_ROWS_HALO_X = 0.4
export MACRO_ROWS_HALO_Y = 0.54
export ECO_MAX_DENSITY = 40
export TAPCELL_TCL = $(FLOW_SCRIPTS)/taps.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_post.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Repair keeps slew and capacitance 20% under their limits. The hot write bus crosses both
# rows of the data block, and one such net read 363 ps of slew after extraction against the
# 320 ps limit, 13% over the estimate that repair had met.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post.tcl

# clock tree: own timing repair after the macros join the tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -max_skew 30 -no_inverters -sink_clustering_size 24
export HOLD_SLACK_MARGIN = 10
export PORT_HOLD_MARGIN = 30
export FLOW_SDC_FILE = $(SDC_FILE)

# global routing
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/global_route_layers.tcl
