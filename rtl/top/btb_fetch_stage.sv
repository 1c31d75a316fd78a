// fetch request and prediction registers under the north pins
module btb_fetch_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fetch_valid,
  output logic        fetch_ready,
  input  logic [45:0] fetch_addr,
  input  logic [4:0]  fetch_slot,
  input  logic [15:0] fetch_hist,

  output logic        lookup_valid,
  output logic [45:0] lookup_addr,
  output logic [4:0]  lookup_slot,
  output logic [15:0] lookup_hist,

  input  logic        early_valid,
  input  logic        early_hit,
  input  logic [3:0]  early_offset,
  input  logic [1:0]  early_type,
  input  logic [45:0] early_target,

  input  logic        final_valid,
  input  logic        final_hit,
  input  logic [3:0]  final_offset,
  input  logic [1:0]  final_type,
  input  logic [45:0] final_target,
  input  logic [2:0]  final_gen,

  output logic        pred_early_valid,
  output logic        pred_early_hit,
  output logic [3:0]  pred_early_offset,
  output logic [1:0]  pred_early_type,
  output logic [45:0] pred_early_target,

  output logic        pred_final_valid,
  output logic        pred_final_hit,
  output logic [3:0]  pred_final_offset,
  output logic [1:0]  pred_final_type,
  output logic [45:0] pred_final_target,
  output logic [2:0]  pred_final_gen
);

  // request port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_ready  <= 1'b0;
      lookup_valid <= 1'b0;
    end else begin
      fetch_ready  <= 1'b1;
      lookup_valid <= fetch_valid & fetch_ready;
    end
  end

  always_ff @(posedge clk) begin
    lookup_addr <= fetch_addr;
    lookup_slot <= fetch_slot;
    lookup_hist <= fetch_hist;
  end

  // early prediction
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_early_valid  <= 1'b0;
      pred_early_hit    <= 1'b0;
      pred_early_offset <= 4'd0;
      pred_early_type   <= 2'd0;
      pred_early_target <= 46'd0;
    end else begin
      pred_early_valid  <= early_valid;
      pred_early_hit    <= early_hit;
      pred_early_offset <= early_offset;
      pred_early_type   <= early_type;
      pred_early_target <= early_target;
    end
  end

  // final prediction
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_final_valid  <= 1'b0;
      pred_final_hit    <= 1'b0;
      pred_final_offset <= 4'd0;
      pred_final_type   <= 2'd0;
      pred_final_target <= 46'd0;
      pred_final_gen    <= 3'd0;
    end else begin
      pred_final_valid  <= final_valid;
      pred_final_hit    <= final_hit;
      pred_final_offset <= final_offset;
      pred_final_type   <= final_type;
      pred_final_target <= final_target;
      pred_final_gen    <= final_gen;
    end
  end

endmodule
