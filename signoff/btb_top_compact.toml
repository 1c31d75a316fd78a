# Lowland-BTB top, compact derivative: the RTL with the IND_OFF patch, synthesized and laid out
# in two bank rows of two under the north strip, around four copies of the 1.18 GHz routed bank.
# The RTL and bench are the patched copy.

include = ["signoff/btb_top_compact.limits.toml", "signoff/btb_top.common.toml"]
design = "designs/btb_top_compact.json"

[files]
synth = "build/btb_top_compact/synth/netlist.v"
def = "build/btb_top_compact/route/btb_top_compact.def"
gds = "build/btb_top_compact/gds/btb_top_compact.gds"

# The 1.18 GHz bank's views
[[macro]]
name = "btb_bank"
lef = "build/btb_bank/abstract/btb_bank.lef"
gds = "build/btb_bank/gds/btb_bank.gds"
lib = { slow = "build/btb_bank/abstract/btb_bank_slow.lib", typical = "build/btb_bank/abstract/btb_bank_typical.lib", fast = "build/btb_bank/abstract/btb_bank_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/btb_top_compact/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btb_top_compact/shift.sdc"]

# Scan inputs in functional mode

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_in reaches only scan inputs of flops, which scan_en at 0 deselects in functional mode, so the derivative's functional constraints give it a false path; the equivalence proof of the routed netlist with scan_en held at 0 shows that no register or output depends on it"

# CTRL writes bits 1 and 0, and SLOT_SEL bits 4 to 0, all under strobe 0. Other data bits and
# strobes are not read.

[[allow]]
what = "unread_input"
names = ["apb_pstrb[1]", "apb_pstrb[2]", "apb_pstrb[3]",
         "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the writable fields are CTRL bits 1 and 0 and SLOT_SEL bits 4 to 0, all under strobe 0"
