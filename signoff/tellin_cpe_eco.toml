include = ["signoff/tellin_cpe.limits.toml", "signoff/tellin_cpe.common.toml"]
design = "eco/design.json"

# the late change: the frozen block's routed layout after the scripted ECO (make eco-layout)
[files]
synth = "build/eco/synth/tellin_cpe.v"
def = "build/flow/results/asap7/tellin_cpe/eco/6_final_reserved.def"
gds = "build/flow/results/asap7/tellin_cpe/eco/6_final.gds"

[frozen]
start = "build/flow/results/asap7/tellin_cpe/base/6_final_reserved.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["_053803_", "_057641_", "_083627_", "_085385_", "hold12534", "hold14481", "hold14482", "hold14833",
          "hold15458", "hold17268", "hold17278", "hold17352", "hold17792", "port_hold_46015966"]
reason = "the change lands on the signed-off layout, and the netlist update removes the cells that the change leaves without loads: four gates of the old read-data and write-back paths and ten hold buffers on them"

# hand-off views, committed and rebuilt by make handoff
[[rebuilt]]
committed = "views/tellin_cpe.lef"
built = "build/handoff/tellin_cpe.lef"

[[rebuilt]]
committed = "views/tellin_cpe_*.lib"
built = "build/handoff/tellin_cpe_*.lib"

[[rebuilt]]
committed = "views/tellin_cpe_*.sdc"
built = "build/handoff/tellin_cpe_*.sdc"
