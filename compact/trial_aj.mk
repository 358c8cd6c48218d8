# trial AJ: trial AC with the east band's rows given to the logic at the dma pins. The write-back
# column is stacked without its 1 um steps and opens level with the row gap, and the eco region
# keeps its place beside the column but shares its rows with the band's logic at its density cap.
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export WRITE_BACK_SPACING = 0.0
export WRITE_BACK_ROW_GAP = 1
export ECO_REGION_SHARED = 1
BAND_DENSITY_LIMIT = 60
