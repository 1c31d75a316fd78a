// Scan shift through every chain of one level
`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int CHAINS = 8,
  parameter bit [63:0] APB_CHAINS = 0,
  parameter int MAX_LENGTH = 1700,
  parameter int PATTERN_BITS = 256
);

  // The search runs to twice the limit, so that an overlong chain is still measured.
  localparam int MAX_LAG = 2 * MAX_LENGTH;
  localparam int CYCLES = MAX_LAG + PATTERN_BITS;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

`ifdef BTB_TOP
  btb_top dut (.clk, .apb_clk, .rst_n, .apb_rst_n, .scan_en, .test_mode, .scan_in, .scan_out);
`else
  btb_bank dut (.clk, .rst_n, .scan_en, .scan_in, .scan_out);
`endif

  // Clocks
  // Both run at 10 ns, apb_clk a quarter period behind, so that each chain is seen to take
  // only its own clock.
  always #5 clk = ~clk;

  initial begin
    #2.5;
    forever #5 apb_clk = ~apb_clk;
  end

  // Pattern
  logic sent [CHAINS][CYCLES + 2];
  logic seen [CHAINS][CYCLES + 1];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES + 2; cycle++) sent[chain][cycle] = 1'($urandom);
      scan_in[chain] = sent[chain][1];
    end
  end

  // Shift
  // After rising edge n of its clock a chain shows its output, and takes bit n + 1 at its
  // input, on the falling edge.
  int clk_cycle = 0;
  int apb_cycle = 0;

  task automatic shift(input bit on_apb, input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (APB_CHAINS[chain] == on_apb) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = sent[chain][cycle + 1];
      end
    end
  endtask

  always @(negedge clk) begin
    if (clk_cycle < CYCLES) begin
      clk_cycle++;
      shift(1'b0, clk_cycle);
    end
  end

  always @(negedge apb_clk) begin
    if (apb_cycle < CYCLES) begin
      apb_cycle++;
      shift(1'b1, apb_cycle);
    end
  end

  // Length of each chain
  // Every flop inverts, so a chain of L flops shows input bit n - L + 1 after edge n, inverted
  // where L is odd. The length is the first L for which every bit matches.
  function automatic int length_of(int chain);
    int cycle;
    for (int length = 1; length <= MAX_LAG; length++) begin
      cycle = length;
      while (cycle <= CYCLES && seen[chain][cycle] == (sent[chain][cycle - length + 1] ^ length[0])) cycle++;
      if (cycle > CYCLES) return length;
    end
    return 0;
  endfunction

  initial begin
    int failures;
    int length;
    string clock;
    string inverted;
    failures = 0;
    wait (clk_cycle == CYCLES && apb_cycle == CYCLES);
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = length_of(chain);
      clock = APB_CHAINS[chain] ? "apb_clk" : "clk";
      inverted = length[0] ? ", inverted" : "";
      if (length == 0) begin
        $display("chain %0d %s length 0 pattern lost: scan_out[%0d] shows no copy of scan_in[%0d] within %0d cycles",
                 chain, clock, chain, chain, MAX_LAG);
        failures++;
      end else begin
        $display("chain %0d %s length %0d pattern unchanged%s", chain, clock, length, inverted);
        if (length > MAX_LENGTH) failures++;
      end
    end
    if (failures) $fatal(1, "%0d of %0d chains failed", failures, CHAINS);
    $display("all %0d chains passed", CHAINS);
    $finish;
  end

endmodule
