// L0 table of one bank
// L0_ENTRIES entries in flops are searched in the cycle after the request registers. Every
// entry compares its key and decodes its position against the mask, and the type and target
// are gathered separately for each position, so the first-hit priority only steers a 4:1
// select at the end. Fills, update rewrites and the clear by slot are written here too.
module btb_l0 #(
  parameter int L0_ENTRIES = 112
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        search_lookup,
  input  logic        search_update,
  input  logic [41:0] search_packet,
  input  logic [4:0]  search_slot,
  input  logic [2:0]  search_gen,
  input  logic [3:0]  search_mask,
  input  logic [1:0]  search_pos,

  input  logic        clear_valid,
  input  logic [4:0]  clear_slot,

  input  logic        fill,
  input  logic [41:0] fill_packet,
  input  logic [4:0]  fill_slot,
  input  logic [1:0]  fill_pos,
  input  logic        rewrite,
  input  logic        rewrite_remove,
  input  logic [2:0]  write_gen,
  input  logic [1:0]  write_type,
  input  logic [45:0] write_target,

  output logic        early_hit,
  output logic [1:0]  early_pos,
  output logic [1:0]  early_type,
  output logic [45:0] early_target,
  output logic [3:0]  early_positions
);

  localparam int INDEX_BITS = $clog2(L0_ENTRIES);

  logic [L0_ENTRIES-1:0]       valid;
  logic [L0_ENTRIES-1:0]       match;
  logic [L0_ENTRIES-1:0]       fill_select;
  logic [L0_ENTRIES-1:0]       rewrite_select;
  logic [L0_ENTRIES-1:0]       clear_select;
  logic [L0_ENTRIES-1:0][3:0]  entry_hit;
  logic [L0_ENTRIES-1:0][47:0] entry_data;

  // search mask
  // An update read looks for its own position in any generation.
  logic [3:0] mask;

  assign mask = search_update ? (4'b0001 << search_pos) : search_mask;

  // entries
  for (genvar i = 0; i < L0_ENTRIES; i++) begin : g_entry
    logic        key_clk;
    logic        data_clk;
    logic [4:0]  slot;
    logic [41:0] packet;
    logic [1:0]  pos;
    logic [2:0]  gen;
    logic [1:0]  kind;
    logic [45:0] target;
    logic        key_match;
    logic        gen_match;

    btb_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (fill_select[i]),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    btb_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (fill_select[i] | rewrite_select[i]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge key_clk) begin
      slot   <= fill_slot;
      packet <= fill_packet;
      pos    <= fill_pos;
    end

    always_ff @(posedge data_clk) begin
      gen    <= write_gen;
      kind   <= write_type;
      target <= write_target;
    end

    assign key_match       = valid[i] & (slot == search_slot) & (packet == search_packet);
    assign gen_match       = (gen == search_gen) | search_update;
    assign entry_hit[i]    = {4{key_match & gen_match}} & (4'b0001 << pos) & mask;
    assign entry_data[i]   = {kind, target};
    assign clear_select[i] = clear_valid & (slot == clear_slot);
  end

  // hits and data by position
  logic [3:0]       position_hit;
  logic [3:0][47:0] position_data;

  always_comb begin
    position_hit  = '0;
    position_data = '0;
    for (int i = 0; i < L0_ENTRIES; i++) begin
      position_hit = position_hit | entry_hit[i];
      for (int p = 0; p < 4; p++) begin
        position_data[p] = position_data[p] | ({48{entry_hit[i][p]}} & entry_data[i]);
      end
    end
  end

  // first position with a hit
  logic [3:0] first;

  assign first[0] = search_lookup & position_hit[0];
  assign first[1] = search_lookup & position_hit[1] & ~position_hit[0];
  assign first[2] = search_lookup & position_hit[2] & ~|position_hit[1:0];
  assign first[3] = search_lookup & position_hit[3] & ~|position_hit[2:0];

  // early result
  always_ff @(posedge clk) begin
    if (reset) begin
      early_hit <= 1'b0;
    end else begin
      early_hit <= |first;
    end
  end

  always_ff @(posedge clk) begin
    early_pos                    <= {first[3] | first[2], first[3] | first[1]};
    {early_type, early_target}   <= ({48{first[0]}} & position_data[0])
                                  | ({48{first[1]}} & position_data[1])
                                  | ({48{first[2]}} & position_data[2])
                                  | ({48{first[3]}} & position_data[3]);
    early_positions              <= {4{search_lookup}} & position_hit;
  end

  // match vector of an update read
  logic match_clk;

  btb_clock_gate u_match_gate (
    .clk         (clk),
    .enable      (search_update),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk) begin
    for (int i = 0; i < L0_ENTRIES; i++) begin
      match[i] <= |entry_hit[i];
    end
  end

  assign rewrite_select = {L0_ENTRIES{rewrite}} & match;

  // fill victim
  // The lowest invalid entry is found with a prefix OR of log depth.
  logic [L0_ENTRIES-1:0] invalid_span;
  logic [L0_ENTRIES-1:0] lowest_invalid;
  logic [L0_ENTRIES-1:0] lrr_select;
  logic [INDEX_BITS-1:0] lrr;
  logic                  full;

  always_comb begin
    invalid_span = ~valid;
    for (int step = 1; step < L0_ENTRIES; step = step * 2) begin
      invalid_span = invalid_span | (invalid_span << step);
    end
  end

  assign lowest_invalid = ~valid & ~(invalid_span << 1);
  assign full           = ~invalid_span[L0_ENTRIES-1];

  always_comb begin
    for (int i = 0; i < L0_ENTRIES; i++) begin
      lrr_select[i] = (lrr == INDEX_BITS'(i));
    end
  end

  assign fill_select = {L0_ENTRIES{fill}} & (full ? lrr_select : lowest_invalid);

  always_ff @(posedge clk) begin
    if (reset) begin
      lrr <= '0;
    end else if (fill & full) begin
      lrr <= (lrr == INDEX_BITS'(L0_ENTRIES - 1)) ? '0 : lrr + 1'b1;
    end
  end

  // valid bits
  // A clear by slot wins over a rewrite at the same edge, and a fill wins over both.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= fill_select
             | (valid & ~clear_select & ~(rewrite_select & {L0_ENTRIES{rewrite_remove}}));
    end
  end

endmodule
