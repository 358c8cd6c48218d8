# settings that the frozen block, its late change and its metal revision share: the shared settings
# with the released block's constraints
include = ["signoff/tellin_cpe.shared.toml"]

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]
