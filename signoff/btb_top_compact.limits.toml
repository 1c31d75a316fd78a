# Lowland-BTB top level, compact derivative (btb_top_compact): limits from the specification
kind = "block"
kit = "asap7"
cells = 50000                       # twice the planned 25,000 cells of the top's own logic

[timing]
max_delay_ns = 0.847                # clock-crossing and reset bounds: one core cycle

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.847                   # 1.18 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.025]     # hold, setup

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0                    # APB at 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

# Base I/O delays, as for the base outline: the derivative keeps the pin edges of the core's
# floorplan. Counted from the mean clock arrival at the port registers.

[[timing.port]]
name = ["fetch_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["pred_*"]
modes = ["func"]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["upd_*", "slot_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 1.0                   # half of the 2% per rail; each bank's own drop adds to it

[power]
macro_mw.fakeram_256x128 = 3.5      # each SRAM at full read rate

[[goal]]
figure = "bench_lookup_rate"        # accepted lookups per cycle with fetch_valid high, after the initial clear
min = 1.0

[[goal]]
figure = "die_area_um2"             # no larger than the base's 906.768 x 144.180 um; long edge at most twice the short one
max = 130740
