// reset synchronizer
// Both edges of the reset are taken through two flops, because no scan flop of the kit has
// an asynchronous reset. In test mode the output is held inactive so that scan owns every flop.
module btb_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  assign sync_rst_n = stage2 | test_mode;

endmodule
