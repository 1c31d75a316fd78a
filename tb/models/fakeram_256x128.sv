// Simulation model of the kit's fakeram_256x128 with plain writes
// The kit's own model ORs write data into the old row, which would keep the initial clear
// from clearing anything; this one overwrites. Read data is unknown after a cycle without
// a read, as in the kit's model.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  // Random start contents
  // With +sram_random every 64-bit way of every row starts as a live entry of slot 0 and
  // generation 0 in the layouts of both tables (Lowland-BTB interface, Entries), so that the
  // testbench can look each row up after the initial clear and see a row that was missed as a
  // wrong hit. As a main-table entry it has the tag RANDOM_START_TAG and type 1, and as an
  // indirect entry type 2 and the tag RANDOM_START_TAG[9:2]. Only the offset and target bits
  // are random. The type is the same in every way because the bank ORs the data of the ways
  // that hit at one position, and types 1 and 2 together would read as type 3.
  localparam logic [11:0] RANDOM_START_TAG = 12'h968;

  function automatic logic [63:0] start_entry(logic [41:0] noise);
    return {RANDOM_START_TAG, 8'd0, 2'd1, noise};
  endfunction

  initial begin
    if ($test$plusargs("sram_random")) begin
      for (int row = 0; row < 256; row++) begin
        mem[row] = {start_entry({$urandom, $urandom}), start_entry({$urandom, $urandom})};
      end
    end
  end

endmodule
