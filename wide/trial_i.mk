# trial I: trial F with both tag SRAMs stacked under the north edge, leaving the row gap's level
# of the west band open
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/trial_f.mk
export TAGS_NORTH = 1
