// Four-state reset check of the bank netlist
`timescale 1ns/1ps

module btb_bank_reset_tb;

  localparam int RESET_CYCLES = 16;
  localparam int ROWS = 256;
  localparam int IDLE_CYCLES = 256;
  localparam int PROBE_LOOKUPS = 8;
  localparam int CONTROLS = 2;

  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_CLEAR = 3'd1;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  logic        req_lookup;
  logic [2:0]  req_op;
  logic [7:0]  req_row;
  logic [41:0] req_pkt;
  logic [4:0]  req_slot;
  logic [2:0]  req_gen;
  logic [3:0]  req_mask;
  logic [11:0] req_tag;
  logic [1:0]  req_pos;
  logic [1:0]  req_type;
  logic [41:0] req_offset;

  logic        epoch_valid;
  logic [4:0]  epoch_slot;
  logic [2:0]  epoch_gen;

  logic        early_hit;
  logic [1:0]  early_pos;
  logic [1:0]  early_type;
  logic [45:0] early_target;
  logic        res_hit;
  logic [1:0]  res_pos;
  logic [1:0]  res_type;
  logic [45:0] res_target;

  btb_bank dut (.*);

  // control outputs
  // The data outputs (pos, type, target) may be unknown in cycles without a lookup result.
  string control_name [CONTROLS] = '{"early_hit", "res_hit"};
  logic [CONTROLS-1:0] control;

  assign control = {res_hit, early_hit};

  // core clock, 847 ps
  always begin
    clk = 1'b0;
    #0.423;
    clk = 1'b1;
    #0.424;
  end

  longint core_edge = 0;

  always @(posedge clk) core_edge++;

  // stimulus
  // Inputs change 100 ps after a rising edge, so every edge of the zero-delay netlist samples
  // settled values.
  localparam longint RESET_EDGE = 1;
  longint release_edge = -1;
  longint clear_end_edge = -1;
  longint probe_edge [PROBE_LOOKUPS];
  bit     done = 0;

  task automatic tick(int count = 1);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic idle_request();
    req_lookup = 1'b0;
    req_op     = OP_NONE;
    req_row    = '0;
    req_pkt    = '0;
    req_slot   = '0;
    req_gen    = '0;
    req_mask   = '0;
    req_tag    = '0;
    req_pos    = '0;
    req_type   = '0;
    req_offset = '0;
  endtask

  // packet of a probe lookup, one per main set
  function automatic logic [41:0] probe_packet(int index);
    return {34'h1_2345_6789 + 34'(index), 8'(index * 37)};
  endfunction

  function automatic logic [11:0] main_tag(logic [41:0] packet);
    return packet[19:8] ^ packet[31:20] ^ {2'b00, packet[41:32]};
  endfunction

  initial begin
    scan_en     = 1'b0;
    scan_in     = '0;
    epoch_valid = 1'b0;
    epoch_slot  = '0;
    epoch_gen   = '0;
    idle_request();

    // reset, driven as the top drives it
    rst_n = 1'b0;
    tick(RESET_CYCLES);
    rst_n = 1'b1;
    release_edge = core_edge + 1;

    // initial clear, the first row sampled three edges after release as from the top
    tick(3);
    for (int row = 0; row < ROWS; row++) begin
      req_op  = OP_CLEAR;
      req_row = 8'(row);
      tick();
    end
    idle_request();
    clear_end_edge = core_edge;

    tick(IDLE_CYCLES);

    // lookups of cleared sets, all positions
    for (int index = 0; index < PROBE_LOOKUPS; index++) begin
      req_lookup = 1'b1;
      req_pkt    = probe_packet(index);
      req_row    = req_pkt[7:0];
      req_tag    = main_tag(req_pkt);
      req_slot   = 5'(index);
      req_mask   = 4'hf;
      probe_edge[index] = core_edge + 1;
      tick();
    end
    idle_request();
    tick(16);
    done = 1;
  end

  // checks
  // A bank registers its reset once, so the outputs are known from two edges after the first
  // edge that samples rst_n low.
  longint first_unknown [CONTROLS];
  int     unknown_cycles [CONTROLS];
  int     wrong_values = 0;
  int     bad_results = 0;
  longint checked_cycles = 0;

  initial begin
    foreach (first_unknown[i]) begin
      first_unknown[i] = -1;
      unknown_cycles[i] = 0;
    end
  end

  function automatic bit probe_result(longint edge_number, int latency);
    foreach (probe_edge[index]) begin
      if (probe_edge[index] > 0 && edge_number == probe_edge[index] + latency) return 1;
    end
    return 0;
  endfunction

  always @(negedge clk) begin
    if (core_edge >= RESET_EDGE + 2 && !done) begin
      checked_cycles++;

      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control[i])) begin
          if (first_unknown[i] < 0) begin
            first_unknown[i] = core_edge;
            $display("UNKNOWN %s is %b in the cycle after edge %0d", control_name[i], control[i],
                     core_edge);
          end
          unknown_cycles[i]++;
        end
      end

      // idle state: no table holds a branch, so nothing may hit
      for (int i = 0; i < CONTROLS; i++) begin
        if (control[i] === 1'b1) begin
          wrong_values++;
          if (wrong_values <= 10)
            $display("WRONG %s is 1 in the cycle after edge %0d", control_name[i], core_edge);
        end
      end

      // a miss drives every data output to 0 in its result cycle
      if (probe_result(core_edge, 1) && {early_pos, early_type, early_target} !== '0) begin
        bad_results++;
        $display("WRONG early data %b %b %h in the cycle after edge %0d", early_pos, early_type,
                 early_target, core_edge);
      end
      if (probe_result(core_edge, 2) && {res_pos, res_type, res_target} !== '0) begin
        bad_results++;
        $display("WRONG result data %b %b %h in the cycle after edge %0d", res_pos, res_type,
                 res_target, core_edge);
      end
    end
  end

  // summary
  initial begin
    int unknown_outputs;

    wait (done);
    unknown_outputs = 0;
    $display("reset edge %0d, release edge %0d, clear done at edge %0d, %0d cycles checked",
             RESET_EDGE, release_edge, clear_end_edge, checked_cycles);
    for (int i = 0; i < CONTROLS; i++) begin
      if (first_unknown[i] >= 0) begin
        unknown_outputs++;
        $display("  %s unknown in %0d cycles, first after edge %0d", control_name[i],
                 unknown_cycles[i], first_unknown[i]);
      end else begin
        $display("  %s known in every cycle", control_name[i]);
      end
    end
    if (unknown_outputs > 0 || checked_cycles == 0 || wrong_values > 0 ||
        bad_results > 0) begin
      $error("RESET FAIL btb_bank: %0d control outputs unknown, %0d wrong idle values, %0d wrong probe results",
             unknown_outputs, wrong_values, bad_results);
    end else begin
      $display("RESET PASS btb_bank: %0d cycles", checked_cycles);
    end
    $finish;
  end

endmodule
