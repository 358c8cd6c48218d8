include = ["signoff/tellin_cpe.limits.toml", "signoff/tellin_cpe.common.toml"]
design = "design.json"

[files]
synth = "build/synth/tellin_cpe.v"
def = "build/flow/results/asap7/tellin_cpe/base/6_final_reserved.def"
gds = "build/flow/results/asap7/tellin_cpe/base/6_final.gds"
