include = ["signoff/tellin_cpe_compact.limits.toml", "signoff/tellin_cpe.common.toml"]
design = "compact/design.json"

# the compact derivative: release 1.1's function laid out afresh from its RTL in the next chip's
# smaller slot (make compact-final)
[files]
synth = "build/compact/synth/tellin_cpe.v"
def = "build/flow/results/asap7/tellin_cpe/compact/6_final_reserved.def"
gds = "build/flow/results/asap7/tellin_cpe/compact/6_final.gds"

# hand-off views, committed and rebuilt by make handoff
[[rebuilt]]
committed = "views/compact/tellin_cpe.lef"
built = "build/handoff_compact/tellin_cpe.lef"

[[rebuilt]]
committed = "views/compact/tellin_cpe_*.lib"
built = "build/handoff_compact/tellin_cpe_*.lib"

[[rebuilt]]
committed = "views/compact/tellin_cpe_*.sdc"
built = "build/handoff_compact/tellin_cpe_*.sdc"
