# flow settings of the metal revision's layout: the released block's, with the ports' buffers held
# from the setup repair after the clock tree, which rebuilt the inverter on dma_rid[3] into the
# AO22 behind it and so failed sign-off's port buffer check
include $(dir $(DESIGN_CONFIG))../../flow/config.mk

# the released settings take the project from one folder above their own
PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../..)

export POST_CTS_TCL = $(PROJECT_DIR)/eco/metal/cts_post.tcl
