# trial L: trial I, with the SRAMs' clock buffers halfway between the tree's buffer one stage up
# and the SRAM's clock pin
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export DATA_SOUTH_FLIP = 1
export DATA_SOUTH_CHANNEL_ROWS = 0
export DATA_ROW_GAP = 8.64
