# trial AI: trial AH with a hold margin of 15 ps in place of 10 on global-route parasitics, which
# gives the worst ends back part of what the padding past the margin had kept in hand
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export HOLD_MARGIN_ONLY = 1
export HOLD_SLACK_MARGIN = 15
