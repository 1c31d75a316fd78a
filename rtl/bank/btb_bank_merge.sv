// quarter result from the L0 and main-table hits
module btb_bank_merge (
  input  logic        clk,
  input  logic        reset,

  input  logic        early_hit,
  input  logic [1:0]  early_pos,
  input  logic [1:0]  early_type,
  input  logic [45:0] early_target,

  input  logic        main_hit,
  input  logic [3:0]  main_positions,
  input  logic [1:0]  main_pos,
  input  logic [1:0]  main_type,
  input  logic [45:0] main_target,

  output logic        res_hit,
  output logic [1:0]  res_pos,
  output logic [1:0]  res_type,
  output logic [45:0] res_target
);

  // L0 wins unless main hits at an earlier position
  logic [3:0] before_early;
  logic       use_early;
  logic       use_main;

  assign before_early = (4'b0001 << early_pos) - 4'd1;
  assign use_early    = early_hit & ~|(main_positions & before_early);
  assign use_main     = main_hit & ~use_early;

  always_ff @(posedge clk) begin
    if (reset) begin
      res_hit <= 1'b0;
    end else begin
      res_hit <= early_hit | main_hit;
    end
  end

  always_ff @(posedge clk) begin
    res_pos    <= ({2{use_early}} & early_pos) | ({2{use_main}} & main_pos);
    res_type   <= ({2{use_early}} & early_type) | ({2{use_main}} & main_type);
    res_target <= ({46{use_early}} & early_target) | ({46{use_main}} & main_target);
  end

endmodule
