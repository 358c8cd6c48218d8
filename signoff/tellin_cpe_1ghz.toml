include = ["signoff/tellin_cpe_1ghz.limits.toml", "signoff/tellin_cpe.shared.toml"]
design = "grade/design.json"

# the 1 GHz speed grade: release 1.1's function laid out afresh from its RTL with the grade's
# constraints (make grade-final)
[[mode]]
name = "func"
sdc = ["grade/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[files]
synth = "build/grade/synth/tellin_cpe.v"
def = "build/flow/results/asap7/tellin_cpe/1ghz/6_final_reserved.def"
gds = "build/flow/results/asap7/tellin_cpe/1ghz/6_final.gds"

# a drop-in part: the outline and the pins of release 1.1, in the same places and order
[frozen]
start = "build/flow/results/asap7/tellin_cpe/metal/6_final_reserved.def"
keep = ["pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9", "V9"]
reason = "the grade is laid out afresh from its RTL, so its cells and wires differ from release 1.1's everywhere; the outline, the pins and the supply grid above M7 stay, so that either instance on the chip can take it"

# hand-off views, committed and rebuilt by make handoff
[[rebuilt]]
committed = "views/1ghz/tellin_cpe.lef"
built = "build/handoff_1ghz/tellin_cpe.lef"

[[rebuilt]]
committed = "views/1ghz/tellin_cpe_*.lib"
built = "build/handoff_1ghz/tellin_cpe_*.lib"

[[rebuilt]]
committed = "views/1ghz/tellin_cpe_*.sdc"
built = "build/handoff_1ghz/tellin_cpe_*.sdc"
