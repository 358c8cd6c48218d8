include = ["signoff/tellin_cpe.limits.toml", "signoff/tellin_cpe.common.toml"]
design = "eco/metal/design.json"

# the metal revision: the released layout after the scripted metal change (make metal-layout)
[files]
synth = "build/metal/synth/tellin_cpe.v"
def = "build/flow/results/asap7/tellin_cpe/metal/6_final_reserved.def"
gds = "build/flow/results/asap7/tellin_cpe/metal/6_final.gds"

[frozen]
start = "build/flow/results/asap7/tellin_cpe/eco/6_final_reserved.def"
keep = ["pins", "pin_order", "outline", "base_layers"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only change: spare gates of the released pool are reconnected, and only the nets whose pins change are routed again, on M2 to M4; the tracker count net that the change extends had M5 wiring, which goes"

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
