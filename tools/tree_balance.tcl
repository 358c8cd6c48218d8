# the layout tool's own tree repair, after the SRAM clock pins joined the tree
repair_clock_tree -max_skew [expr {[info exists ::env(TREE_MAX_SKEW)] ? $::env(TREE_MAX_SKEW) : 30}]
