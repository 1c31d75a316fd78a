// Maintenance and fill control of one bank
// An update read or scrub read registers the four SRAM rows it read with a few flags per
// way, and the matching write builds the row to store from them (victim way, new entry,
// cleaned ways). The bank's shadow of the 32 generations judges staleness. Fills of L0 are
// registered here one edge after the compare and pass the four drop rules before they write.
module btb_bank_maint (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         req_lookup,
  input  logic         op_clear,
  input  logic         op_uread,
  input  logic         op_uwrite,
  input  logic         op_sread,
  input  logic         op_swrite,
  input  logic [7:0]   req_row,
  input  logic [3:0]   req_page,
  input  logic [4:0]   req_slot,
  input  logic [2:0]   req_gen,
  input  logic [11:0]  req_tag,
  input  logic [1:0]   req_pos,
  input  logic [1:0]   req_type,
  input  logic [41:0]  req_offset,

  input  logic         epoch_valid,
  input  logic [4:0]   epoch_slot,
  input  logic [2:0]   epoch_gen,

  input  logic [41:0]  compare_packet,
  input  logic [4:0]   compare_slot,
  input  logic [2:0]   compare_gen,
  input  logic [511:0] sram_rdata,
  input  logic         main_hit,
  input  logic [1:0]   main_pos,
  input  logic [1:0]   main_type,
  input  logic [45:0]  main_target,
  input  logic [3:0]   early_positions,

  output logic [7:0]   sram_addr,
  output logic [3:0]   sram_ce,
  output logic [3:0]   sram_we,
  output logic [511:0] sram_wdata,

  output logic         fill,
  output logic [41:0]  fill_packet,
  output logic [4:0]   fill_slot,
  output logic [1:0]   fill_pos,
  output logic         rewrite,
  output logic         rewrite_remove,
  output logic [2:0]   write_gen,
  output logic [1:0]   write_type,
  output logic [45:0]  write_target
);

  // shadow generations
  logic [31:0][2:0] shadow;

  always_ff @(posedge clk) begin
    if (reset) begin
      shadow <= '0;
    end else if (epoch_valid) begin
      shadow[epoch_slot] <= epoch_gen;
    end
  end

  // update fields
  logic        update_clk;
  logic [11:0] update_tag;
  logic [4:0]  update_slot;
  logic [2:0]  update_gen;
  logic [1:0]  update_type;
  logic [41:0] update_offset;
  logic [3:0]  update_page;
  logic        update_remove;
  logic        update_far;

  btb_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (op_uread),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_tag    <= req_tag ^ {10'd0, req_pos};
    update_slot   <= req_slot;
    update_gen    <= req_gen;
    update_type   <= req_type;
    update_offset <= req_offset;
    update_page   <= req_page;
  end

  assign update_remove = (update_type == 2'd0);
  assign update_far    = (update_type == 2'd3);

  // row of the running job
  logic [7:0] job_row;

  always_ff @(posedge clk) begin
    if (op_uread | op_sread) begin
      job_row <= req_row;
    end
  end

  // update window
  logic window;

  always_ff @(posedge clk) begin
    if (reset) begin
      window <= 1'b0;
    end else if (op_uread) begin
      window <= 1'b1;
    end else if (op_uwrite) begin
      window <= 1'b0;
    end
  end

  // way flags of a maintenance read
  logic       compare_update;
  logic       compare_scrub;
  logic [7:0] read_branch;
  logic [7:0] read_empty;
  logic [7:0] read_stale;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_update <= 1'b0;
      compare_scrub  <= 1'b0;
    end else begin
      compare_update <= op_uread;
      compare_scrub  <= op_sread;
    end
  end

  for (genvar v = 0; v < 8; v++) begin : g_read_way
    logic [11:0] tag;
    logic [4:0]  slot;
    logic [2:0]  gen;
    logic [1:0]  kind;

    assign {tag, slot, gen, kind} = sram_rdata[64*v+42 +: 22];
    assign read_empty[v]  = (kind == 2'd0);
    assign read_stale[v]  = (shadow[slot] != gen);
    assign read_branch[v] = ~read_empty[v] & (tag == update_tag) & (slot == update_slot);
  end

  // rows read
  logic         row_clk;
  logic [511:0] row;
  logic [7:0]   way_branch;
  logic [7:0]   way_free;
  logic [7:0]   way_stale;

  btb_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (compare_update | compare_scrub),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row        <= sram_rdata;
    way_branch <= read_branch;
    way_free   <= read_empty | read_stale;
    way_stale  <= read_stale;
  end

  // victim way
  logic [7:0] branch_first;
  logic [7:0] free_first;
  logic [7:0] victim;
  logic [3:0] victim_sram;
  logic [2:0] rr;
  logic       found;
  logic       free;
  logic       place;

  assign branch_first = way_branch & (~way_branch + 8'd1);
  assign free_first   = way_free & (~way_free + 8'd1);
  assign found        = |way_branch;
  assign free         = |way_free;
  assign victim       = found ? branch_first : (free ? free_first : (8'd1 << rr));

  // A removal without its branch's way writes nothing.
  assign place = ~update_remove | found;

  for (genvar j = 0; j < 4; j++) begin : g_victim_sram
    assign victim_sram[j] = victim[2*j] | victim[2*j+1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rr <= 3'd0;
    end else if (op_uwrite & ~update_remove & ~found & ~free) begin
      rr <= rr + 3'd1;
    end
  end

  // write data
  logic [63:0] new_entry;

  assign new_entry = {update_tag, update_slot, update_gen, update_type, update_offset};

  for (genvar v = 0; v < 8; v++) begin : g_write_way
    logic keep;
    logic insert;

    assign keep   = (op_uwrite & ~victim[v]) | (op_swrite & ~way_stale[v]);
    assign insert = op_uwrite & ~update_remove & victim[v];

    assign sram_wdata[64*v +: 64] = ({64{keep}} & row[64*v +: 64]) | ({64{insert}} & new_entry);
  end

  // SRAM control
  // A lookup in a clear slot lets the clear write, so it misses in the main table.
  logic       sram_read;
  logic [3:0] sram_write;

  assign sram_addr  = (op_uwrite | op_swrite) ? job_row : req_row;
  assign sram_read  = (req_lookup | op_uread | op_sread) & ~op_clear;
  assign sram_write = {4{op_clear | op_swrite}} | ({4{op_uwrite & place}} & victim_sram);
  assign sram_ce    = {4{sram_read}} | sram_write;
  assign sram_we    = sram_write;

  // fill candidate
  logic        fill_valid;
  logic        fill_blocked;
  logic [2:0]  fill_gen;
  logic [1:0]  fill_type;
  logic [45:0] fill_target;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= main_hit & ~early_positions[main_pos];
    end
  end

  // An update write in the next slot or a bump of the lookup's slot at t+1 blocks the fill.
  always_ff @(posedge clk) begin
    fill_blocked <= op_uwrite | (epoch_valid & (epoch_slot == compare_slot));
    fill_packet  <= compare_packet;
    fill_slot    <= compare_slot;
    fill_gen     <= compare_gen;
    fill_pos     <= main_pos;
    fill_type    <= main_type;
    fill_target  <= main_target;
  end

  // recent fills
  logic [51:0]       fill_key;
  logic [1:0][51:0]  recent_key;
  logic [1:0]        recent_valid;
  logic              repeated;

  assign fill_key = {fill_packet, fill_pos, fill_slot, fill_gen};
  assign repeated = (recent_valid[0] & (recent_key[0] == fill_key))
                  | (recent_valid[1] & (recent_key[1] == fill_key));

  always_ff @(posedge clk) begin
    if (reset) begin
      recent_valid <= 2'b00;
    end else begin
      recent_valid <= {recent_valid[0], fill};
    end
  end

  always_ff @(posedge clk) begin
    recent_key <= {recent_key[0], fill_key};
  end

  // fill write
  // An update read in the request registers counts, because its window opens at this edge.
  assign fill = fill_valid
              & ~fill_blocked
              & ~window
              & ~op_uread
              & ~(epoch_valid & (epoch_slot == fill_slot))
              & ~repeated;

  // L0 write data
  // A fill never meets an update write at one edge, so both share the data bus.
  assign rewrite        = op_uwrite;
  assign rewrite_remove = update_remove;
  assign write_gen      = op_uwrite ? update_gen : fill_gen;
  assign write_type     = op_uwrite ? update_type : fill_type;
  assign write_target   = op_uwrite ? {update_page & {4{~update_far}}, update_offset} : fill_target;

endmodule
