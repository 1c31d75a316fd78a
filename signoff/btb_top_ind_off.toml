# Lowland-BTB top, base with the IND_OFF ECO: CTRL bit 1 disables predictions from the indirect
# table. It is built from the base's spare cells in metal only, so the base's cells, fill,
# pins, outline and clock tree stay as signed off, and the RTL and bench are the patched copy.

include = ["signoff/btb_top.limits.toml", "signoff/btb_top.common.toml"]
design = "designs/btb_top_ind_off.json"
name = "btb_top-ind-off"

[files]
synth = "build/btb_top_ind_off/synth/netlist.v"
def = "build/btb_top_ind_off/eco/btb_top.def"
gds = "build/btb_top_ind_off/gds/btb_top.gds"

# The 1.18 GHz bank's views
[[macro]]
name = "btb_bank"
lef = "build/btb_bank/abstract/btb_bank.lef"
gds = "build/btb_bank/gds/btb_bank.gds"
lib = { slow = "build/btb_bank/abstract/btb_bank_slow.lib", typical = "build/btb_bank/abstract/btb_bank_typical.lib", fast = "build/btb_bank/abstract/btb_bank_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/btb_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btb_top/shift.sdc"]

[frozen]
start = "build/btb_top/route/btb_top.def"
keep = ["base_layers", "pins", "outline", "clock_tree"]
# The changed nets keep their signed-off wire, lose only the wire to a pin that left them and
# gain new wire on M2 to M5, so the masks from V5 up stay as they are.
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "a metal-only change from spare cells: only connections, ties and the wires of the changed nets may differ"

# CTRL writes bits 1 and 0, and SLOT_SEL bits 4 to 0, all under strobe 0. Other data bits and
# strobes are not read.

[[allow]]
what = "unread_input"
names = ["apb_pstrb[1]", "apb_pstrb[2]", "apb_pstrb[3]",
         "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the writable fields are CTRL bits 1 and 0 and SLOT_SEL bits 4 to 0, all under strobe 0"
