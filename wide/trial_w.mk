# trial W: trial V with 6.5 um pin strips: a 5.5 um strip has 272 tracks for the 267 write and
# control nets of an edge, and the last overflow sat on the strips' edge
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/trial_v.mk
export PIN_STRIP_WIDTH = 6.5
