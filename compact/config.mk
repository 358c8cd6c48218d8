# flow settings of the compact derivative: the released block's, with the changes below
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk)

# floorplan: 243 x 191 um core, 2.16 um (8 rows) to the die edge
export DIE_AREA = 0 0 247.32 195.32
export CORE_AREA = 2.16 2.16 245.16 193.16
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/grade/floorplan_pre.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/compact/floorplan.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/compact/taps.tcl

# data block, from the channel plan and the trials of the specification: the north row upside down,
# so that its read pins lie along the block's north edge and the south row's along its south edge,
# and a wider channel for the victim pair next to the east band
export DATA_PAIR_CHANNEL = 18.0
export DATA_EAST_CHANNEL = 22.0
export DATA_SOUTH_CHANNEL = 4.32
export DATA_ROW_GAP = 4.0
export DATA_MOUTH_DEPTH = 4.0
export DATA_SOUTH_FLIP = 0
export DATA_NORTH_FLIP = 1
export DATA_SOUTH_CHANNEL_ROWS = 0
export DATA_ROW_GAP_ROWS = 1

# east band: the write-back column stacked without steps and open level with the row gap, and the
# ECO region shared with the band's logic, so that the band's rows hold the logic at the dma pins
export WRITE_BACK_SPACING = 0.0
export WRITE_BACK_ROW_GAP = 1
export ECO_REGION_SHARED = 1

# cell density of each band and of the strip beside each pin edge, from the plan (specification,
# Compact derivative, Bands and strips)
BAND_DENSITY_LIMIT = 60

# rows stop 1.4 um short of every macro, so that the router reaches each M4 pin through free rows
export MACRO_PLACE_HALO = 1.4 0.54
export MACRO_ROWS_HALO_X = 1.4

# placement: one site of padding on each side of every cell, where the last overflow sat on the
# densest cells
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# global routing: the first route's overflow still fell at its 30th congestion iteration, and the
# incremental routes after repair left a few tracks that a whole route takes away
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export REPAIR_FULL_ROUTE = 1

# hold
# As in the speed grade: hold is repaired once, on global-route parasitics, with the kit's delay
# cells; the input ports are padded last. Setup repair at the tree still mends the hold misses
# that it finds, with buffers.
export CTS_HOLD_REPAIR = 0
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/compact/route_repair.tcl
# Repair pads each end up to the margin and no further: by default it padded ends that already met
# the margin, which put 1,008 buffers on register paths of run 59 that held by 20 ps or more. The
# wider margin gives the worst ends back part of what that padding had kept in hand.
export HOLD_MARGIN_ONLY = 1
export HOLD_SLACK_MARGIN = 15
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export PORT_HOLD_CELL = HB2xp67_ASAP7_75t_L

# clock tree, built and repaired to 20 ps as in the speed grade, with the ports' buffers held from
# the setup repair that follows it
export POST_CTS_TCL = $(PROJECT_DIR)/compact/cts_post.tcl
export CTS_ARGS = -max_skew 20 -no_inverters -sink_clustering_size 24
export TREE_MAX_SKEW = 20

# The SRAMs' own clock buffers: in the speed grade repair sized them down to BUFx2, whose 25 fF
# macro pin read 157 ps of slew at SS against about 40 ps at the registers.
export MACRO_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L
export MACRO_CLOCK_REPEATER = 1
export MACRO_CLOCK_ADVANCE = 2

# scan chains enter the leaves behind one clock gate as one group
export SCAN_GATED_ORDER = 1
