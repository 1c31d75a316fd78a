tb/models/fakeram_256x128.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/btb_ref_model.sv
tb/btb_tb.sv
