# trial AG: trial AE's gate advance and trial AF's SRAM clock advance together, the settings of
# wide/config.mk
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
