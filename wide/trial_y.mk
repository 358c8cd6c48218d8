# trial Y: trial X with the row gap 8.6 um tall, taken from the north band, where the tightest
# area of the last route lay over the south row under the row gap
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/trial_x.mk
export DATA_ROW_GAP = 8.64
