// indirect target table of 4 ways by 256 sets in two SRAMs, with its compare and its own RMW
// The hub drives the SRAM pins directly, so a lookup or maintenance read of slot e happens at
// edge e+1, one edge ahead of the banks. A lookup picks the hitting way with the smallest word at
// or after the offset and registers it at e+2 for the trip to the hub. An update or scrub read
// registers the rows with the ways to replace or clear, and the job's write slot writes them back
// at its own e+1.
module btb_indirect (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ind_lookup,
  input  logic [2:0]  ind_op,
  input  logic [7:0]  ind_row,
  input  logic [7:0]  ind_tag,
  input  logic [4:0]  ind_slot,
  input  logic [2:0]  ind_gen,
  input  logic [3:0]  ind_offset,
  input  logic        ind_fill,
  input  logic [1:0]  ind_type,
  input  logic [45:0] ind_target,

  input  logic        epoch_valid,
  input  logic [4:0]  epoch_slot,
  input  logic [2:0]  epoch_gen,

  output logic        result_hit,
  output logic [3:0]  result_word,
  output logic [1:0]  result_type,
  output logic [45:0] result_target
);

  localparam logic [2:0] OpClear  = 3'd1;
  localparam logic [2:0] OpUread  = 3'd2;
  localparam logic [2:0] OpUwrite = 3'd3;
  localparam logic [2:0] OpSread  = 3'd4;
  localparam logic [2:0] OpSwrite = 3'd5;

  logic [1:0][127:0] write_row;
  logic [1:0]        write_enable_q;
  logic [1:0][127:0] read_row;

  // SRAM control
  logic op_clear;
  logic op_read;
  logic op_write;

  assign op_clear = ind_op == OpClear;
  assign op_read  = (ind_op == OpUread) | (ind_op == OpSread);
  assign op_write = (ind_op == OpUwrite) | (ind_op == OpSwrite);

  for (genvar k = 0; k < 2; k++) begin : g_sram
    logic         ram_ce;
    logic         ram_we;
    logic [127:0] ram_wdata;

    assign ram_we    = op_clear | (op_write & write_enable_q[k]);
    assign ram_ce    = ind_lookup | op_read | ram_we;
    assign ram_wdata = write_row[k] & {128{!op_clear}};

    btb_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (ram_ce),
      .we    (ram_we),
      .addr  (ind_row),
      .wdata (ram_wdata),
      .rdata (read_row[k])
    );
  end

  // request registered beside the SRAMs
  logic        lookup_q;
  logic        uread_q;
  logic        sread_q;
  logic [7:0]  tag_q;
  logic [4:0]  slot_q;
  logic [2:0]  gen_q;
  logic [3:0]  offset_q;
  logic        fill_q;
  logic [1:0]  type_q;
  logic [45:0] target_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_q <= 1'b0;
      uread_q  <= 1'b0;
      sread_q  <= 1'b0;
    end else begin
      lookup_q <= ind_lookup;
      uread_q  <= ind_op == OpUread;
      sread_q  <= ind_op == OpSread;
    end
  end

  always_ff @(posedge clk) begin
    tag_q    <= ind_tag;
    slot_q   <= ind_slot;
    gen_q    <= ind_gen;
    offset_q <= ind_offset;
    fill_q   <= ind_fill;
    type_q   <= ind_type;
    target_q <= ind_target;
  end

  // own copy of the generations, one edge after the hub's
  logic [31:0][2:0] generation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generation <= '0;
    end else if (epoch_valid) begin
      generation[epoch_slot] <= epoch_gen;
    end
  end

  // ways
  logic [3:0][63:0] way;
  logic [3:0][1:0]  way_type;
  logic [3:0][7:0]  way_tag;
  logic [3:0][4:0]  way_slot;
  logic [3:0][2:0]  way_gen;
  logic [3:0][45:0] way_target;
  logic [3:0][7:0]  way_diff;
  logic [3:0]       occupied;
  logic [3:0]       hit;
  logic [3:0]       branch;
  logic [3:0]       open;

  assign way = {read_row[1], read_row[0]};

  for (genvar v = 0; v < 4; v++) begin : g_way
    assign {way_type[v], way_tag[v], way_slot[v], way_gen[v], way_target[v]} = way[v];
    assign way_diff[v] = way_tag[v] ^ tag_q;
    assign occupied[v] = way_type[v] != 2'd0;
    assign hit[v]      = lookup_q & occupied[v] & (way_slot[v] == slot_q) & (way_gen[v] == gen_q)
                         & (way_diff[v][7:4] == 4'd0) & (way_diff[v][3:0] >= offset_q);
    assign branch[v]   = occupied[v] & (way_tag[v] == tag_q) & (way_slot[v] == slot_q);
    assign open[v]     = !occupied[v] | (way_gen[v] != generation[way_slot[v]]);
  end

  // lookup winner, smallest word and then lowest way
  logic [3:0] win;

  for (genvar v = 0; v < 4; v++) begin : g_win
    logic [3:0] beaten_by;

    for (genvar u = 0; u < 4; u++) begin : g_other
      if (u < v) begin : g_lower
        assign beaten_by[u] = hit[u] & (way_diff[u][3:0] <= way_diff[v][3:0]);
      end else if (u > v) begin : g_higher
        assign beaten_by[u] = hit[u] & (way_diff[u][3:0] < way_diff[v][3:0]);
      end else begin : g_self
        assign beaten_by[u] = 1'b0;
      end
    end

    assign win[v] = hit[v] & !(|beaten_by);
  end

  logic [3:0]  win_word;
  logic [1:0]  win_type;
  logic [45:0] win_target;

  always_comb begin
    win_word   = 4'd0;
    win_type   = 2'd0;
    win_target = 46'd0;
    for (int v = 0; v < 4; v++) begin
      win_word   = win_word | (way_diff[v][3:0] & {4{win[v]}});
      win_type   = win_type | (way_type[v] & {2{win[v]}});
      win_target = win_target | (way_target[v] & {46{win[v]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_hit <= 1'b0;
    end else begin
      result_hit <= |win;
    end
  end

  always_ff @(posedge clk) begin
    result_word   <= win_word;
    result_type   <= win_type;
    result_target <= win_target;
  end

  // update victim
  logic [1:0] irr;
  logic [3:0] branch_first;
  logic [3:0] open_first;
  logic [3:0] irr_way;
  logic [3:0] victim;
  logic       irr_used;

  assign branch_first = branch & ~(branch - 4'd1);
  assign open_first   = open & ~(open - 4'd1);
  assign irr_way      = 4'b0001 << irr;
  assign irr_used     = uread_q & fill_q & (branch == 4'd0) & (open == 4'd0);

  always_comb begin
    if (!fill_q | (branch != 4'd0)) begin
      victim = branch_first;
    end else if (open != 4'd0) begin
      victim = open_first;
    end else begin
      victim = irr_way;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irr <= 2'd0;
    end else if (irr_used) begin
      irr <= irr + 2'd1;
    end
  end

  // Rows read for a job are held with the victim and the stale ways, and merged on the way to the
  // SRAM pins in the job's write slot, which comes three slots after the read at the earliest.
  logic              row_clk;
  logic [3:0][63:0]  held_way;
  logic [3:0]        held_victim;
  logic [3:0]        held_clean;
  logic [63:0]       held_entry;

  btb_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (uread_q | sread_q),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    held_way       <= way;
    held_victim    <= victim & {4{uread_q}};
    held_clean     <= occupied & open & {4{sread_q}};
    held_entry     <= fill_q ? {type_q, tag_q, slot_q, gen_q, target_q} : 64'd0;
    write_enable_q <= {sread_q | (|victim[3:2]), sread_q | (|victim[1:0])};
  end

  // rows to write back
  logic [3:0][63:0] next_way;

  for (genvar v = 0; v < 4; v++) begin : g_next
    always_comb begin
      if (held_victim[v]) begin
        next_way[v] = held_entry;
      end else if (held_clean[v]) begin
        next_way[v] = 64'd0;
      end else begin
        next_way[v] = held_way[v];
      end
    end
  end

  assign write_row = next_way;

endmodule
