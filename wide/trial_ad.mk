# trial AD: the settings of wide/config.mk with the channel mouths' rows cut as well; the supply grid
# stage stops (PDN-0179, channels it cannot repair)
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export CUT_MOUTHS = 1
