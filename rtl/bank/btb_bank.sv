// Bank partition: one quarter of the packet
// Every input is registered at the pins and every output leaves from a register. L0 is
// searched in the cycle after the request registers while the main table's SRAMs are read,
// and the cycle after that compares the ways and merges both results. Maintenance operations
// use the same request path.
module btb_bank #(
  parameter int L0_ENTRIES = 112
) (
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

  // Scan chains are stitched in the layout.
  assign scan_out = 8'd0;

  // reset register
  logic rst_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  // request registers
  logic        req_lookup_q;
  logic [2:0]  req_op_q;
  logic [7:0]  req_row_q;
  logic [41:0] req_pkt_q;
  logic [4:0]  req_slot_q;
  logic [2:0]  req_gen_q;
  logic [3:0]  req_mask_q;
  logic [11:0] req_tag_q;
  logic [1:0]  req_pos_q;
  logic [1:0]  req_type_q;
  logic [41:0] req_offset_q;
  logic        epoch_valid_q;
  logic [4:0]  epoch_slot_q;
  logic [2:0]  epoch_gen_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      req_lookup_q  <= 1'b0;
      req_op_q      <= 3'd0;
      epoch_valid_q <= 1'b0;
    end else begin
      req_lookup_q  <= req_lookup;
      req_op_q      <= req_op;
      epoch_valid_q <= epoch_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_row_q    <= req_row;
    req_pkt_q    <= req_pkt;
    req_slot_q   <= req_slot;
    req_gen_q    <= req_gen;
    req_mask_q   <= req_mask;
    req_tag_q    <= req_tag;
    req_pos_q    <= req_pos;
    req_type_q   <= req_type;
    req_offset_q <= req_offset;
    epoch_slot_q <= epoch_slot;
    epoch_gen_q  <= epoch_gen;
  end

  // operation decode
  logic op_clear;
  logic op_uread;
  logic op_uwrite;
  logic op_sread;
  logic op_swrite;

  assign op_clear  = (req_op_q == 3'd1);
  assign op_uread  = (req_op_q == 3'd2);
  assign op_uwrite = (req_op_q == 3'd3);
  assign op_sread  = (req_op_q == 3'd4);
  assign op_swrite = (req_op_q == 3'd5);

  // compare stage registers
  logic [41:0] compare_packet;
  logic [4:0]  compare_slot;
  logic [2:0]  compare_gen;
  logic [3:0]  compare_mask;
  logic [11:0] compare_tag;

  always_ff @(posedge clk) begin
    compare_packet <= req_pkt_q;
    compare_slot   <= req_slot_q;
    compare_gen    <= req_gen_q;
    compare_mask   <= req_mask_q;
    compare_tag    <= req_tag_q;
  end

  // L0
  logic        fill;
  logic [41:0] fill_packet;
  logic [4:0]  fill_slot;
  logic [1:0]  fill_pos;
  logic        rewrite;
  logic        rewrite_remove;
  logic [2:0]  write_gen;
  logic [1:0]  write_type;
  logic [45:0] write_target;
  logic [3:0]  early_positions;

  btb_l0 #(
    .L0_ENTRIES (L0_ENTRIES)
  ) u_l0 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .search_lookup   (req_lookup_q),
    .search_update   (op_uread),
    .search_packet   (req_pkt_q),
    .search_slot     (req_slot_q),
    .search_gen      (req_gen_q),
    .search_mask     (req_mask_q),
    .search_pos      (req_pos_q),
    .clear_valid     (epoch_valid_q),
    .clear_slot      (epoch_slot_q),
    .fill            (fill),
    .fill_packet     (fill_packet),
    .fill_slot       (fill_slot),
    .fill_pos        (fill_pos),
    .rewrite         (rewrite),
    .rewrite_remove  (rewrite_remove),
    .write_gen       (write_gen),
    .write_type      (write_type),
    .write_target    (write_target),
    .early_hit       (early_hit),
    .early_pos       (early_pos),
    .early_type      (early_type),
    .early_target    (early_target),
    .early_positions (early_positions)
  );

  // main table
  logic [7:0]   sram_addr;
  logic [3:0]   sram_ce;
  logic [3:0]   sram_we;
  logic [511:0] sram_wdata;
  logic [511:0] sram_rdata;
  logic         main_hit;
  logic [3:0]   main_positions;
  logic [1:0]   main_pos;
  logic [1:0]   main_type;
  logic [45:0]  main_target;

  btb_main_table u_main (
    .clk            (clk),
    .reset          (reset),
    .sram_ce        (sram_ce),
    .sram_we        (sram_we),
    .sram_addr      (sram_addr),
    .sram_wdata     (sram_wdata),
    .sram_rdata     (sram_rdata),
    .lookup_read    (req_lookup_q & ~op_clear),
    .compare_tag    (compare_tag),
    .compare_slot   (compare_slot),
    .compare_gen    (compare_gen),
    .compare_mask   (compare_mask),
    .compare_page   (compare_packet[41:38]),
    .main_hit       (main_hit),
    .main_positions (main_positions),
    .main_pos       (main_pos),
    .main_type      (main_type),
    .main_target    (main_target)
  );

  // merge
  btb_bank_merge u_merge (
    .clk            (clk),
    .reset          (reset),
    .early_hit      (early_hit),
    .early_pos      (early_pos),
    .early_type     (early_type),
    .early_target   (early_target),
    .main_hit       (main_hit),
    .main_positions (main_positions),
    .main_pos       (main_pos),
    .main_type      (main_type),
    .main_target    (main_target),
    .res_hit        (res_hit),
    .res_pos        (res_pos),
    .res_type       (res_type),
    .res_target     (res_target)
  );

  // maintenance and fills
  btb_bank_maint u_maint (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .req_lookup      (req_lookup_q),
    .op_clear        (op_clear),
    .op_uread        (op_uread),
    .op_uwrite       (op_uwrite),
    .op_sread        (op_sread),
    .op_swrite       (op_swrite),
    .req_row         (req_row_q),
    .req_page        (req_pkt_q[41:38]),
    .req_slot        (req_slot_q),
    .req_gen         (req_gen_q),
    .req_tag         (req_tag_q),
    .req_pos         (req_pos_q),
    .req_type        (req_type_q),
    .req_offset      (req_offset_q),
    .epoch_valid     (epoch_valid_q),
    .epoch_slot      (epoch_slot_q),
    .epoch_gen       (epoch_gen_q),
    .compare_packet  (compare_packet),
    .compare_slot    (compare_slot),
    .compare_gen     (compare_gen),
    .sram_rdata      (sram_rdata),
    .main_hit        (main_hit),
    .main_pos        (main_pos),
    .main_type       (main_type),
    .main_target     (main_target),
    .early_positions (early_positions),
    .sram_addr       (sram_addr),
    .sram_ce         (sram_ce),
    .sram_we         (sram_we),
    .sram_wdata      (sram_wdata),
    .fill            (fill),
    .fill_packet     (fill_packet),
    .fill_slot       (fill_slot),
    .fill_pos        (fill_pos),
    .rewrite         (rewrite),
    .rewrite_remove  (rewrite_remove),
    .write_gen       (write_gen),
    .write_type      (write_type),
    .write_target    (write_target)
  );

endmodule
