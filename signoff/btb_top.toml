include = "signoff/btb_top.limits.toml"
design = "designs/btb_top.json"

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

# Test, clock and reset pins in functional mode. They are static or asynchronous there, and the
# SDC gives them a nominal 50 ps from the edge.

[[timing.port]]
name = ["scan_*", "test_mode", "clk", "apb_clk", "rst_n", "apb_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout after the first global placement"

[[macro]]
name = "btb_bank"
lef = "build/btb_bank/abstract/btb_bank.lef"
gds = "build/btb_bank/gds/btb_bank.gds"
lib = { slow = "build/btb_bank/abstract/btb_bank_slow.lib", typical = "build/btb_bank/abstract/btb_bank_typical.lib", fast = "build/btb_bank/abstract/btb_bank_fast.lib" }
