# trial L: trial K with the tag SRAMs stacked under the north edge
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/trial_k.mk
export TAGS_NORTH = 1
