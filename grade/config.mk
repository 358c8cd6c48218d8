# flow settings of the 1 GHz speed grade: the released block's, with the changes below
include $(dir $(DESIGN_CONFIG))../flow/config.mk
