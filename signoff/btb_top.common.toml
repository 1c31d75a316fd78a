# Lowland-BTB top: settings that every configuration of the top shares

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

# APB inputs that the register map does not use: the interface description ignores the byte
# offset and the protection type, and takes each access when apb_psel rises, while address and
# data are already valid. The data bits and strobes that a revision leaves unread are listed in
# its own file.

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "the byte offset and the protection type are ignored, as the interface description states"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave holds the access in its setup cycle, when address, direction and data are valid, and completes it with apb_pready"

# Clock-domain crossings

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "core reset, asserted at once and released through a two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.stage1", "u_responder_reset_sync.stage1"]
modes = ["func"]
reason = "APB reset, released through a two-stage synchronizer on apb_clk and another on clk for the responder"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge"]
reason = "four-phase request and acknowledge levels between the APB side and the responder, each through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_index", "u_apb.held_write", "u_apb.held_wdata", "u_apb.held_strobe"]
reason = "the held access, stable from the request's rise until the acknowledge falls, taken on clk only when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb.answer_data", "u_apb.answer_error"]
reason = "the answer, held on clk until the request falls, taken on apb_clk only when the synchronized acknowledge is seen"
