# flow settings of the wide-memory derivative: the compact's, with the changes below
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../compact/config.mk)

MACRO_MASTERS = fakeram7_256x256 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64

# floorplan: the compact's slot
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/wide/floorplan.tcl

# data block, from the channel plan of the specification: a channel on the pin side of each column
# with a strip free of cells beside the pin edge
export DATA_CHANNELS = 20.0 20.0 20.0
export DATA_MIRRORED = 0 0 0
export PIN_STRIP_WIDTH = 5.5
export WEST_BAND_WIDTH = 40.0
export TAG_X = 20.0
export DATA_SOUTH_FLIP = 0
export DATA_NORTH_FLIP = 1

# response and update registers by the tcp pins
export REGISTER_REGIONS = 1
export REGISTER_REGION_WIDTH = 18.0
export REGISTER_REGION_BOTTOM = 2.16
export REGISTER_REGION_SPLIT = 87.5
export REGISTER_REGION_TOP = 178.0

# supply grid: five straps of each net cross a 256x256, and one stack in four along each strap fed
# most pin strips from about 27 um away; one in two feeds each from within about 7 um
export MACRO_STACK_KEEP_EVERY = 2
