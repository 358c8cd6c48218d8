# the layout tool's own tree repair, after the SRAM clock pins joined the tree
repair_clock_tree -max_skew 30
