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
          "hold15458", "hold17268", "hold17278", "hold17352", "hold17792", "port_hold_46015966",
          "hold14017", "rebuffer3678", "scan_en_tree_0_721", "scan_en_tree_0_738",
          "spare_NAND2x1_1", "spare_NAND2x1_10", "spare_NAND2x1_2", "spare_NAND2x1_3", "spare_NAND2x1_6",
          "spare_NAND2x1_8", "spare_NAND2x1_9", "spare_NOR2x1_0", "spare_NOR2x1_1", "spare_OR2x2_3",
          "u_tracker.g_entry[2].record_word[218]$_DFF_P_", "u_wb.g_handle[14].word[1]$_DFF_P_",
          "u_wb.g_handle[42].word[3]$_DFF_P_"]
reason = "the change lands on the signed-off layout: the netlist update removes the fourteen cells that it leaves without loads (four gates of the old read-data and write-back paths and ten hold buffers on them), and the change's timing repair moves seventeen cells by one or two sites, among them spare gates that it takes"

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
