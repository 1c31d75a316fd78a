# Lowland-BTB top, ECO revision: update pins in the east third of the south edge, fetch request
# in at 424 ps and prediction out at 407 ps. The revision is an ECO on the base's routed
# database, so equivalence is proved against the base's routed netlist.

include = ["signoff/btb_top.limits.toml", "signoff/btb_top.common.toml"]
design = "designs/btb_top.json"
name = "btb_top-eco"

[files]
synth = "build/btb_top/netlist/btb_top.v"
def = "build/btb_top_eco/eco/btb_top.def"
gds = "build/btb_top_eco/gds/btb_top.gds"

# The 1.18 GHz bank's views
[[macro]]
name = "btb_bank"
lef = "build/btb_bank/abstract/btb_bank.lef"
gds = "build/btb_bank/gds/btb_bank.gds"
lib = { slow = "build/btb_bank/abstract/btb_bank_slow.lib", typical = "build/btb_bank/abstract/btb_bank_typical.lib", fast = "build/btb_bank/abstract/btb_bank_fast.lib" }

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

# CTRL writes bit 0 and SLOT_SEL bits 4 to 0, both under strobe 0. Other data bits and strobes
# are not read.

[[allow]]
what = "unread_input"
names = ["apb_pstrb[1]", "apb_pstrb[2]", "apb_pstrb[3]",
         "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the writable fields are CTRL bit 0 and SLOT_SEL bits 4 to 0, both under strobe 0"
