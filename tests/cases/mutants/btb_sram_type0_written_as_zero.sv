// The SRAM wrapper with every 64-bit way of type 0 written as 0, for equivalence proofs
// The type field is bits [43:42] of a main-table way. Only the bank's proofs use it, since the
// indirect table keeps its type elsewhere.
module btb_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] written;

  for (genvar v = 0; v < 2; v++) begin : g_way
    assign written[64*v +: 64] = wdata[64*v+42 +: 2] == 2'd0 ? 64'd0 : wdata[64*v +: 64];
  end

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (written),
    .rd_out  (rdata)
  );

endmodule
