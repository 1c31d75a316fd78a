// Main table of one bank
// Four single-port SRAMs hold the 8 ways of 256 sets, ways 2j and 2j+1 in SRAM j. In the
// cycle after a lookup's read every way compares type, slot, generation and tag, and the
// first masked position with a hit gives type and target. A registered flag of the lookup's
// read qualifies every hit, because the SRAM output is unknown after a cycle without a read.
module btb_main_table (
  input  logic         clk,
  input  logic         reset,

  input  logic [3:0]   sram_ce,
  input  logic [3:0]   sram_we,
  input  logic [7:0]   sram_addr,
  input  logic [511:0] sram_wdata,
  output logic [511:0] sram_rdata,

  input  logic         lookup_read,
  input  logic [11:0]  compare_tag,
  input  logic [4:0]   compare_slot,
  input  logic [2:0]   compare_gen,
  input  logic [3:0]   compare_mask,
  input  logic [3:0]   compare_page,

  output logic         main_hit,
  output logic [3:0]   main_positions,
  output logic [1:0]   main_pos,
  output logic [1:0]   main_type,
  output logic [45:0]  main_target
);

  // SRAMs
  for (genvar j = 0; j < 4; j++) begin : g_sram
    btb_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (sram_ce[j]),
      .we    (sram_we[j]),
      .addr  (sram_addr),
      .wdata (sram_wdata[128*j +: 128]),
      .rdata (sram_rdata[128*j +: 128])
    );
  end

  // lookup read flag
  logic read_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lookup_read;
    end
  end

  // way compare
  logic [7:0][3:0]  way_hit;
  logic [7:0][43:0] way_data;

  for (genvar v = 0; v < 8; v++) begin : g_way
    logic [63:0] entry;
    logic [11:0] tag_diff;
    logic        base_hit;

    assign entry       = sram_rdata[64*v +: 64];
    assign tag_diff    = entry[63:52] ^ compare_tag;
    assign base_hit    = read_valid
                       & (entry[43:42] != 2'd0)
                       & (entry[51:47] == compare_slot)
                       & (entry[46:44] == compare_gen)
                       & (tag_diff[11:2] == 10'd0);
    assign way_hit[v]  = {4{base_hit}} & (4'b0001 << tag_diff[1:0]) & compare_mask;
    assign way_data[v] = entry[43:0];
  end

  // first position with a hit
  logic [3:0] first;

  always_comb begin
    main_positions = '0;
    for (int v = 0; v < 8; v++) begin
      main_positions = main_positions | way_hit[v];
    end
  end

  assign first[0] = main_positions[0];
  assign first[1] = main_positions[1] & ~main_positions[0];
  assign first[2] = main_positions[2] & ~|main_positions[1:0];
  assign first[3] = main_positions[3] & ~|main_positions[2:0];

  // select of the winning way
  logic [43:0] selected;

  always_comb begin
    selected = '0;
    for (int v = 0; v < 8; v++) begin
      selected = selected | ({44{|(way_hit[v] & first)}} & way_data[v]);
    end
  end

  // An indirect entry has no target in the bank, so its page bits are dropped too.
  assign main_hit    = |main_positions;
  assign main_pos    = {first[3] | first[2], first[3] | first[1]};
  assign main_type   = selected[43:42];
  assign main_target = {compare_page & {4{main_type != 2'd3}}, selected[41:0]};

endmodule
