// The bank with early_target forced to 0 while early_hit is 0, for equivalence proofs
module btb_bank_early_masked (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        req_lookup,
  input  logic [2:0]  req_op,
  input  logic [7:0]  req_row,
  input  logic [41:0] req_pkt,
  input  logic [4:0]  req_slot,
  input  logic [2:0]  req_gen,
  input  logic [3:0]  req_mask,
  input  logic [11:0] req_tag,
  input  logic [1:0]  req_pos,
  input  logic [1:0]  req_type,
  input  logic [41:0] req_offset,

  input  logic        epoch_valid,
  input  logic [4:0]  epoch_slot,
  input  logic [2:0]  epoch_gen,

  output logic        early_hit,
  output logic [1:0]  early_pos,
  output logic [1:0]  early_type,
  output logic [45:0] early_target,

  output logic        res_hit,
  output logic [1:0]  res_pos,
  output logic [1:0]  res_type,
  output logic [45:0] res_target
);

  logic [45:0] bank_early_target;

  btb_bank u_bank (
    .*,
    .early_target (bank_early_target)
  );

  assign early_target = bank_early_target & {46{early_hit}};

endmodule
