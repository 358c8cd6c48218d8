# flow settings of the wide-memory derivative: the compact's, with the changes below
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../compact/config.mk)

MACRO_MASTERS = fakeram7_256x256 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64

# floorplan: the compact's slot
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/wide/floorplan.tcl

# data block, from the channel plan and the trials of the specification: a column a way pair, each
# macro's pins west with a strip free of cells beside the pin edge and the channel's cells west of
# it, the write pins of both rows facing a row gap free of cells, and channel mouths kept free where
# the nets turn between the gap and the channels; the victim column's channel is 2 um wider, as all
# its reads and writes cross it to and from the east band
export DATA_CHANNELS = 21.5 21.5 23.5
export DATA_MIRRORED = 0 0 0
export PIN_STRIP_WIDTH = 6.5
export DATA_SOUTH_CHANNEL = 2.16
export DATA_ROW_GAP = 6.48
export DATA_ROW_GAP_ROWS = 0
export DATA_SOUTH_FLIP = 0
export DATA_NORTH_FLIP = 1
export WIDE_MOUTH_DEPTH = 6.0
# The row gap's rows are cut, as its taps would stand under its blockage and its rows would
# otherwise run over 30 um from a tap. The mouths keep theirs, since the supply grid's channel
# repair fails where their rows are cut.
export CUT_ROW_GAP = 1

# west band: the tag SRAMs on either side of the row gap, 11 um clear of the registers' regions
export WEST_BAND_WIDTH = 42.0
export TAG_X = 22.0

# the response register beside the tcp_rsp pins, the update buffer and register beside the tcp_upd
# pins, each in a region about half full; the response buffer is placed freely beside them
export REGISTER_REGIONS = 1
export REGISTER_REGION_WIDTH = 11.0
export REGISTER_REGION_BOTTOM = 2.16
export REGISTER_REGION_SPLIT = 87.5
export REGISTER_REGION_TOP = 178.0
export RESPONSE_REGION_PATTERNS = u_pipe.response_register*

# clock tree: the SRAM clock buffers fed three stages above the registers in place of the compact's
# two, and the update buffer's two clock gates hung one stage higher in the tree (wide/cts_post.tcl),
# as the write-back register files lagged their registers and the update buffer's registers were
# clocked about 25 ps after the mean arrival that the input budgets count from, and both took hold
# buffers over their classes' limits (trials AE to AG)
export POST_CTS_TCL = $(PROJECT_DIR)/wide/cts_post.tcl
export PORT_GATE_ADVANCE = u_pipe.g_update_buffer*.u_gate.u_icg
export MACRO_CLOCK_ADVANCE = 3

# supply grid: the compact's one stack in four along each strap over the macros, because each
# stack takes an M6 track over the macros and one in two left the last overflow there; IR is
# reported per macro
export MACRO_STACK_KEEP_EVERY = 4
