include = ["signoff/tellin_cpe.limits.toml", "signoff/tellin_cpe.common.toml"]
design = "eco/metal/design.json"

# the metal revision, laid out afresh from its own netlist with the released block's settings
# (make metal-layout)
[files]
synth = "build/metal/synth/tellin_cpe.v"
def = "build/flow/results/asap7/tellin_cpe/metal/6_final_reserved.def"
gds = "build/flow/results/asap7/tellin_cpe/metal/6_final.gds"

[frozen]
start = "build/flow/results/asap7/tellin_cpe/eco/6_final_reserved.def"
keep = ["pins", "pin_order", "outline"]
reason = "a drop-in part for release 1.0: the layout is new, because the mended work choices add registers and gates that no metal-only change could, but the outline and every pin stay where the chip has them"

# hand-off views, committed and rebuilt by make handoff
[[rebuilt]]
committed = "views/metal/tellin_cpe.lef"
built = "build/handoff_metal/tellin_cpe.lef"

[[rebuilt]]
committed = "views/metal/tellin_cpe_*.lib"
built = "build/handoff_metal/tellin_cpe_*.lib"

[[rebuilt]]
committed = "views/metal/tellin_cpe_*.sdc"
built = "build/handoff_metal/tellin_cpe_*.sdc"
