# Lowland-BTB bank partition, 1.25 GHz grade (btb_bank_1g25): limits from the specification
kind = "block"
kit = "asap7"
cells = 134000                      # twice the planned 67,000 cells of one partition

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800                   # 1.25 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.025]     # hold, setup

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 1.0                   # half of the 2% per rail; the top's drop adds to it

[power]
macro_mw.fakeram_256x128 = 3.71     # 3.5 mW at full read rate at 1.18 GHz, scaled to 1.25 GHz

[[goal]]
figure = "die_area_um2"             # 203.040 x 113.940 um, the outline of the 1.18 GHz grade
max = 23135
