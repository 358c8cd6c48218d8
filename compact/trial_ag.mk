# trial AG: trial AC with the SRAMs fed one tree stage nearer the registers, as AC clocked them
# about 70 ps ahead of the registers at SS and 40 ps at FF, and their read paths took 1,120 hold
# buffers at the registers they load
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export MACRO_CLOCK_ADVANCE = 1
