# trial AF: the settings of wide/config.mk before trial AG, with the SRAM clock buffers fed three
# stages above the registers in place of two, as at FF in run 101 the write-back register files were
# clocked 8 to 14 ps after their registers and the victim macros 1 to 6 ps before, and their data
# inputs took 520 hold buffers against the macro class's limit of 480
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export POST_CTS_TCL = $(PROJECT_DIR)/compact/cts_post.tcl
export PORT_GATE_ADVANCE =
