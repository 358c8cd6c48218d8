# trial AE: the settings of wide/config.mk before trial AG, with the update buffer's two clock gates
# hung one stage higher in the tree, as their registers were clocked about 25 ps after the mean
# arrival that the input budgets count from, and each of their 552 data inputs took two delay cells
# (port class 1,774 of 1,500 in run 101)
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export MACRO_CLOCK_ADVANCE = 2
