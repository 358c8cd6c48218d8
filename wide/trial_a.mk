# trial A: every column's pins west, write pins of both rows facing the row gap
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
