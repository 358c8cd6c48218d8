# hold repair without padding beyond the margin
# By default repair_timing -hold keeps slack in hand at ends that already meet the margin, which
# -hold_missed_only turns off, so that each end is padded up to the margin and no further.
lappend hold_repair_options -hold_missed_only
