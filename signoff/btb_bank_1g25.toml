# Lowland-BTB bank, 1.25 GHz grade: the frozen RTL laid out again at 800 ps, in the 1.18 GHz
# bank's outline and with its pins

include = "signoff/btb_bank_1g25.limits.toml"
design = "designs/btb_bank_1g25.json"

[files]
synth = "build/btb_bank_1g25/synth/netlist.v"
def = "build/btb_bank_1g25/route/btb_bank_1g25.def"
gds = "build/btb_bank_1g25/gds/btb_bank_1g25.gds"

[[mode]]
name = "func"
sdc = ["constraints/btb_bank_1g25/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btb_bank/shift.sdc"]

# Port budgets of the partition, as at 1.18 GHz: they are the top's wires across the strip,
# which the faster clock does not shorten. Requests reach the bank 400 ps after the edge and
# results must leave 450 ps before the next one. Test ports cross the strip without a register.

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout after the first global placement"
