include = "signoff/btb_bank.limits.toml"
design = "designs/btb_bank.json"

[files]
synth = "build/btb_bank/synth/netlist.v"
def = "build/btb_bank/route/btb_bank.def"
gds = "build/btb_bank/gds/btb_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/btb_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btb_bank/shift.sdc"]

# Port budgets of the partition, from the specification's timing budget per cycle: requests
# reach the bank 400 ps after the edge and results must leave 450 ps before the next one. Test
# ports cross the top's strip without a register.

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
