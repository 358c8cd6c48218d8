# flow settings of the 1 GHz speed grade: the released block's, with the changes below
include $(dir $(DESIGN_CONFIG))../flow/config.mk

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/grade/floorplan_pre.tcl

# hold
# Hold is repaired on global-route parasitics, ahead of setup, and may take the kit's delay cells
# there. The released flow repairs it at the tree on placement estimates and again after global
# routing, with BUFx2 of 12 ps at the fast corner against needs of a few picoseconds. Setup repair
# at the tree still mends the hold misses that it finds, with buffers, which no setting stops.
export CTS_HOLD_REPAIR = 0
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/grade/route_repair.tcl
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export PORT_HOLD_CELL = HB2xp67_ASAP7_75t_L

# clock tree
# Hold buffers follow the skew: at 47 ps of register skew at SS the grade took 5,237, at 36 ps
# 3,768. The tree is built and repaired to 20 ps instead of 30.
export CTS_ARGS = -max_skew 20 -no_inverters -sink_clustering_size 24
export TREE_MAX_SKEW = 20
