# trial AH: trial AC with the hold repair on global-route parasitics padding each end up to the
# margin and no further. In run 59 the register class stood at +6.0 ps of FF hold on average before
# that repair and at +36 to +78 ps after it, every one of its 1,008 buffers on a path with 20 ps or
# more.
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export HOLD_MARGIN_ONLY = 1
