# Lowland-BTB top, ECO revision: update pins in the east third of the south edge, fetch request
# in at 424 ps and prediction out at 407 ps. The revision is an ECO on the base's routed
# database, so equivalence is proved against the base's routed netlist.

include = ["signoff/btb_top.limits.toml", "signoff/btb_top.common.toml"]
name = "btb_top-eco"

[files]
synth = "build/btb_top/netlist/btb_top.v"
def = "build/btb_top_eco/eco/btb_top.def"
gds = "build/btb_top_eco/gds/btb_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/btb_top_eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btb_top_eco/shift.sdc"]

[frozen]
start = "build/btb_top/route/btb_top.def"
keep = ["logic", "clock_tree", "outline"]
reason = "the RTL, the clock tree and the outline stay as signed off in the base"
