// first-hit select over the four quarters, early from L0 and final from the quarter results
// The banks' early_ outputs and the indirect result are registered at the hub at t+3 and give the
// early prediction at t+4. The res_ outputs and a second copy of the indirect result, registered
// at t+4, give the final one at t+5. An indirect-type winner takes type and target from the
// indirect result when its word matches and is a miss otherwise.
module btb_select (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             pred_off,

  input  logic             lookup_valid,
  input  logic [2:0]       lookup_gen,

  input  logic [3:0]       early_hit,
  input  logic [3:0][1:0]  early_pos,
  input  logic [3:0][1:0]  early_type,
  input  logic [3:0][45:0] early_target,

  input  logic [3:0]       res_hit,
  input  logic [3:0][1:0]  res_pos,
  input  logic [3:0][1:0]  res_type,
  input  logic [3:0][45:0] res_target,

  input  logic             ind_hit,
  input  logic [3:0]       ind_word,
  input  logic [1:0]       ind_type,
  input  logic [45:0]      ind_target,

  output logic             early_valid,
  output logic             early_found,
  output logic [3:0]       early_offset,
  output logic [1:0]       early_kind,
  output logic [45:0]      early_address,

  output logic             final_valid,
  output logic             final_found,
  output logic [3:0]       final_offset,
  output logic [1:0]       final_kind,
  output logic [45:0]      final_address,
  output logic [2:0]       final_gen
);

  // first quarter with a hit, with the indirect result for type 3
  function automatic logic [52:0] first_hit (
    input logic             valid,
    input logic [3:0]       hit,
    input logic [3:0][1:0]  pos,
    input logic [3:0][1:0]  kind,
    input logic [3:0][45:0] target,
    input logic             other_hit,
    input logic [3:0]       other_word,
    input logic [1:0]       other_kind,
    input logic [45:0]      other_target
  );
    logic [3:0]  first;
    logic [1:0]  win_pos;
    logic [1:0]  win_kind;
    logic [45:0] win_target;
    logic [3:0]  word;
    logic        indirect;
    logic        found;
    logic        direct_found;
    logic        indirect_found;

    first[0] = hit[0];
    first[1] = hit[1] & !hit[0];
    first[2] = hit[2] & !(|hit[1:0]);
    first[3] = hit[3] & !(|hit[2:0]);

    win_pos    = 2'd0;
    win_kind   = 2'd0;
    win_target = 46'd0;
    for (int q = 0; q < 4; q++) begin
      win_pos    = win_pos | (pos[q] & {2{first[q]}});
      win_kind   = win_kind | (kind[q] & {2{first[q]}});
      win_target = win_target | (target[q] & {46{first[q]}});
    end

    word           = {first[3] | first[2], first[3] | first[1], win_pos};
    indirect       = win_kind == 2'd3;
    found          = valid & (|hit) & (!indirect | (other_hit & (other_word == word)));
    direct_found   = found & !indirect;
    indirect_found = found & indirect;

    first_hit = {found,
                 word & {4{found}},
                 (win_kind & {2{direct_found}}) | (other_kind & {2{indirect_found}}),
                 (win_target & {46{direct_found}}) | (other_target & {46{indirect_found}})};
  endfunction

  // valid and generation of the lookups in flight
  logic [3:0]      valid_q;
  logic [3:0][2:0] gen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 4'd0;
    end else begin
      valid_q <= {valid_q[2:0], lookup_valid};
    end
  end

  always_ff @(posedge clk) begin
    gen_q <= {gen_q[2:0], lookup_gen};
  end

  // hub early registers (t+3)
  logic             early_clk;
  logic [3:0]       early_hit_q;
  logic [3:0][1:0]  early_pos_q;
  logic [3:0][1:0]  early_type_q;
  logic [3:0][45:0] early_target_q;
  logic             early_ind_hit_q;
  logic [3:0]       early_ind_word_q;
  logic [1:0]       early_ind_type_q;
  logic [45:0]      early_ind_target_q;

  btb_clock_gate u_early_gate (
    .clk         (clk),
    .enable      (valid_q[1]),
    .test_enable (scan_en),
    .gated_clk   (early_clk)
  );

  always_ff @(posedge early_clk) begin
    early_hit_q        <= early_hit;
    early_pos_q        <= early_pos;
    early_type_q       <= early_type;
    early_target_q     <= early_target;
    early_ind_hit_q    <= ind_hit;
    early_ind_word_q   <= ind_word;
    early_ind_type_q   <= ind_type;
    early_ind_target_q <= ind_target;
  end

  // hub final registers (t+4)
  logic             final_clk;
  logic [3:0]       res_hit_q;
  logic [3:0][1:0]  res_pos_q;
  logic [3:0][1:0]  res_type_q;
  logic [3:0][45:0] res_target_q;
  logic             final_ind_hit_q;
  logic [3:0]       final_ind_word_q;
  logic [1:0]       final_ind_type_q;
  logic [45:0]      final_ind_target_q;

  btb_clock_gate u_final_gate (
    .clk         (clk),
    .enable      (valid_q[2]),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge final_clk) begin
    res_hit_q          <= res_hit;
    res_pos_q          <= res_pos;
    res_type_q         <= res_type;
    res_target_q       <= res_target;
    final_ind_hit_q    <= early_ind_hit_q;
    final_ind_word_q   <= early_ind_word_q;
    final_ind_type_q   <= early_ind_type_q;
    final_ind_target_q <= early_ind_target_q;
  end

  // selects
  assign early_valid = valid_q[2];
  assign {early_found, early_offset, early_kind, early_address} =
    first_hit(valid_q[2] & !pred_off, early_hit_q, early_pos_q, early_type_q, early_target_q,
              early_ind_hit_q, early_ind_word_q, early_ind_type_q, early_ind_target_q);

  assign final_valid = valid_q[3];
  assign final_gen   = gen_q[3] & {3{valid_q[3]}};
  assign {final_found, final_offset, final_kind, final_address} =
    first_hit(valid_q[3] & !pred_off, res_hit_q, res_pos_q, res_type_q, res_target_q,
              final_ind_hit_q, final_ind_word_q, final_ind_type_q, final_ind_target_q);

endmodule
