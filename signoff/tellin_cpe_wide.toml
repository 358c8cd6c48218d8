include = ["signoff/tellin_cpe_wide.limits.toml", "signoff/tellin_cpe.common.toml"]
design = "wide/design.json"

# the wide-memory derivative: release 1.1's function with one 256x256 data macro per way, laid out
# afresh in the compact derivative's slot (make wide-final)
[files]
synth = "build/wide/synth/tellin_cpe.v"
def = "build/flow/results/asap7/tellin_cpe/wide/6_final_reserved.def"
gds = "build/flow/results/asap7/tellin_cpe/wide/6_final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["wide/tb/fakeram7_256x256.sv"]

# hand-off views, committed and rebuilt by make handoff
[[rebuilt]]
committed = "views/wide/tellin_cpe.lef"
built = "build/handoff_wide/tellin_cpe.lef"

[[rebuilt]]
committed = "views/wide/tellin_cpe_*.lib"
built = "build/handoff_wide/tellin_cpe_*.lib"

[[rebuilt]]
committed = "views/wide/tellin_cpe_*.sdc"
built = "build/handoff_wide/tellin_cpe_*.sdc"

# Netlist, parasitics and GDS are not committed, so each hand-off copy is held to the final layout
# that this run judges: a copy left from an earlier layout fails.
[[rebuilt]]
committed = "build/handoff_wide/tellin_cpe.v"
built = "build/flow/results/asap7/tellin_cpe/wide/6_final.v"

[[rebuilt]]
committed = "build/handoff_wide/tellin_cpe_slow.spef"
built = "build/flow/results/asap7/tellin_cpe/wide/6_final.spef"

[[rebuilt]]
committed = "build/handoff_wide/tellin_cpe_typical.spef"
built = "build/flow/results/asap7/tellin_cpe/wide/6_final.spef"

[[rebuilt]]
committed = "build/handoff_wide/tellin_cpe_fast.spef"
built = "build/flow/results/asap7/tellin_cpe/wide/6_final.spef"

[[rebuilt]]
committed = "build/handoff_wide/tellin_cpe.gds"
built = "build/flow/results/asap7/tellin_cpe/wide/6_final.gds"
