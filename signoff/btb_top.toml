include = ["signoff/btb_top.limits.toml", "signoff/btb_top.common.toml"]

[files]
synth = "build/btb_top/synth/netlist.v"
def = "build/btb_top/route/btb_top.def"
gds = "build/btb_top/gds/btb_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/btb_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btb_top/shift.sdc"]
