// Four-state reset check of the block netlist
`timescale 1ns/1ps

module btb_top_reset_tb;

  localparam int RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CLEAR_SLOTS = 256;
  localparam int IDLE_CYCLES = 256;
  localparam int PROBE_LOOKUPS = 8;
  localparam int APB_TIMEOUT_CYCLES = 64;
  localparam int CORE_CONTROLS = 7;
  localparam int APB_CONTROLS = 2;
  localparam int HISTORY = 4096;

  localparam logic [31:0] ID_VALUE = 32'h4254_4231;

  logic        clk;
  logic        rst_n;
  logic        apb_clk;
  logic        apb_rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  logic        fetch_valid;
  logic        fetch_ready;
  logic [45:0] fetch_addr;
  logic [4:0]  fetch_slot;
  logic [15:0] fetch_hist;

  logic        pred_early_valid;
  logic        pred_early_hit;
  logic [3:0]  pred_early_offset;
  logic [1:0]  pred_early_type;
  logic [45:0] pred_early_target;
  logic        pred_final_valid;
  logic        pred_final_hit;
  logic [3:0]  pred_final_offset;
  logic [1:0]  pred_final_type;
  logic [45:0] pred_final_target;
  logic [2:0]  pred_final_gen;

  logic        upd_valid;
  logic        upd_ready;
  logic [45:0] upd_addr;
  logic [4:0]  upd_slot;
  logic [2:0]  upd_gen;
  logic [15:0] upd_hist;
  logic [45:0] upd_target;
  logic [1:0]  upd_type;
  logic        upd_taken;

  logic        slot_req;
  logic [4:0]  slot_id;
  logic        slot_ack;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [2:0]  apb_pprot;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  btb_top dut (.*);

  // control outputs
  // Data outputs (offsets, types, targets, gen, prdata) may be unknown while their valid is low.
  string core_control_name [CORE_CONTROLS] = '{"fetch_ready", "upd_ready", "slot_ack",
                                               "pred_early_valid", "pred_early_hit",
                                               "pred_final_valid", "pred_final_hit"};
  string apb_control_name [APB_CONTROLS] = '{"apb_pready", "apb_pslverr"};
  logic [CORE_CONTROLS-1:0] core_control;
  logic [APB_CONTROLS-1:0]  apb_control;

  assign core_control = {pred_final_hit, pred_final_valid, pred_early_hit, pred_early_valid,
                         slot_ack, upd_ready, fetch_ready};
  assign apb_control  = {apb_pslverr, apb_pready};

  // clocks
  // The APB clock starts 2.3 ns in, and its 10 ns period drifts against the core's 847 ps.
  always begin
    clk = 1'b0;
    #0.423;
    clk = 1'b1;
    #0.424;
  end

  initial begin
    apb_clk = 1'b0;
    #2.3;
    forever begin
      apb_clk = 1'b1;
      #5;
      apb_clk = 1'b0;
      #5;
    end
  end

  longint core_edge = 0;
  longint apb_edge = 0;

  always @(posedge clk) core_edge++;
  always @(posedge apb_clk) apb_edge++;

  // core stimulus
  // Inputs change 100 ps after a rising edge, so every edge of the zero-delay netlist samples
  // settled values.
  localparam longint RESET_EDGE = 1;

  longint release_edge = -1;
  bit     probe_done = 0;
  bit     apb_done = 0;
  bit     done = 0;

  task automatic tick(int count = 1);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  initial begin
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
    fetch_valid = 1'b0;
    fetch_addr  = '0;
    fetch_slot  = '0;
    fetch_hist  = '0;
    upd_valid   = 1'b0;
    upd_addr    = '0;
    upd_slot    = '0;
    upd_gen     = '0;
    upd_hist    = '0;
    upd_target  = '0;
    upd_type    = '0;
    upd_taken   = 1'b0;
    slot_req    = 1'b0;
    slot_id     = '0;

    rst_n = 1'b0;
    tick(RESET_CYCLES);
    rst_n = 1'b1;
    release_edge = core_edge + 1;

    // F0 is k+5, and the clear takes slots F0 to F0+255
    tick(5 + CLEAR_SLOTS + IDLE_CYCLES);

    // lookups of cleared sets, at every offset
    for (int index = 0; index < PROBE_LOOKUPS; index++) begin
      fetch_valid = 1'b1;
      fetch_addr  = {42'h2a5_1234_5600 + 42'(index * 41), 4'(index * 2)};
      fetch_slot  = 5'(index * 3);
      fetch_hist  = 16'(index * 16'h1357);
      tick();
    end
    fetch_valid = 1'b0;
    fetch_addr  = '0;
    fetch_slot  = '0;
    fetch_hist  = '0;
    tick(16);
    probe_done = 1;
  end

  // APB master
  // Reads of ID and STATUS after the idle window. Each is bounded, so a pready that never comes
  // fails the run.
  int apb_failures = 0;

  task automatic apb_tick(int count = 1);
    repeat (count) @(posedge apb_clk);
    #0.1;
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output logic error);
    int waited;

    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = address;
    apb_tick();
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(negedge apb_clk);
      if (apb_pready === 1'b1 || waited == APB_TIMEOUT_CYCLES) break;
      waited++;
    end
    data  = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      apb_failures++;
      $display("WRONG APB read of %03h not answered within %0d cycles", address,
               APB_TIMEOUT_CYCLES);
    end
    apb_tick();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = '0;
  endtask

  initial begin
    logic [31:0] data;
    logic        error;

    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    apb_pstrb   = '0;
    apb_pprot   = '0;

    apb_rst_n = 1'b0;
    apb_tick(APB_RESET_CYCLES);
    apb_rst_n = 1'b1;

    wait (probe_done);
    apb_tick();
    apb_read(12'h000, data, error);
    if (data !== ID_VALUE || error !== 1'b0) begin
      apb_failures++;
      $display("WRONG ID read gave %h with pslverr %b", data, error);
    end
    apb_read(12'h008, data, error);
    if ($isunknown(data) || data[0] !== 1'b1 || error !== 1'b0) begin
      apb_failures++;
      $display("WRONG STATUS read gave %h with pslverr %b, CLEAR_DONE expected", data, error);
    end
    apb_tick(4);
    apb_done = 1;
  end

  // core checks
  // The hub's outputs are defined from edge j+2 of the first core reset, j being edge 1 here.
  // Between j+2 and k+4 both readies are 0, and from k+4 on both are 1. Nothing hits, since
  // every table is empty after the clear.
  longint core_first_unknown [CORE_CONTROLS];
  int     core_unknown_cycles [CORE_CONTROLS];
  longint apb_first_unknown [APB_CONTROLS];
  int     apb_unknown_cycles [APB_CONTROLS];
  bit     accepted [HISTORY];
  int     wrong_values = 0;
  int     bad_results = 0;
  longint core_checked = 0;
  longint apb_checked = 0;
  longint lookups = 0;
  longint early_results = 0;
  longint final_results = 0;

  initial begin
    foreach (core_first_unknown[i]) core_first_unknown[i] = -1;
    foreach (core_unknown_cycles[i]) core_unknown_cycles[i] = 0;
    foreach (apb_first_unknown[i]) apb_first_unknown[i] = -1;
    foreach (apb_unknown_cycles[i]) apb_unknown_cycles[i] = 0;
  end

  function automatic void wrong(string message);
    wrong_values++;
    if (wrong_values <= 20) $display("WRONG %s in the cycle after edge %0d", message, core_edge);
  endfunction

  // An unknown value is counted by the unknown check alone.
  function automatic void expect_value(string name, logic value, logic expected);
    if (!$isunknown(value) && value != expected) wrong($sformatf("%s is %b", name, value));
  endfunction

  always @(negedge clk) begin
    logic ready_expected;

    if (core_edge >= RESET_EDGE + 2 && !done) begin
      core_checked++;

      for (int i = 0; i < CORE_CONTROLS; i++) begin
        if ($isunknown(core_control[i])) begin
          if (core_first_unknown[i] < 0) begin
            core_first_unknown[i] = core_edge;
            $display("UNKNOWN %s is %b in the cycle after edge %0d", core_control_name[i],
                     core_control[i], core_edge);
          end
          core_unknown_cycles[i]++;
        end
      end

      // lookup accepted at the next edge
      if (core_edge + 1 < HISTORY) accepted[core_edge + 1] = fetch_valid & (fetch_ready === 1'b1);
      if (fetch_valid && fetch_ready === 1'b1) lookups++;

      ready_expected = (release_edge > 0 && core_edge >= release_edge + 4);
      expect_value("fetch_ready", fetch_ready, ready_expected);
      expect_value("upd_ready", upd_ready, ready_expected);
      expect_value("slot_ack", slot_ack, 1'b0);
      expect_value("pred_early_hit", pred_early_hit, 1'b0);
      expect_value("pred_final_hit", pred_final_hit, 1'b0);

      // each lookup gives an early pulse after edge t+4 and a final pulse after edge t+5
      if (core_edge < HISTORY) begin
        expect_value("pred_early_valid", pred_early_valid, core_edge >= 4 && accepted[core_edge - 4]);
        expect_value("pred_final_valid", pred_final_valid, core_edge >= 5 && accepted[core_edge - 5]);
      end

      // a miss drives its data to 0
      if (pred_early_valid === 1'b1) begin
        early_results++;
        if ({pred_early_offset, pred_early_type, pred_early_target} !== '0) begin
          bad_results++;
          $display("WRONG early data %h %b %h in the cycle after edge %0d", pred_early_offset,
                   pred_early_type, pred_early_target, core_edge);
        end
      end
      if (pred_final_valid === 1'b1) begin
        final_results++;
        if ({pred_final_offset, pred_final_type, pred_final_target, pred_final_gen} !== '0) begin
          bad_results++;
          $display("WRONG final data %h %b %h %0d in the cycle after edge %0d", pred_final_offset,
                   pred_final_type, pred_final_target, pred_final_gen, core_edge);
        end
      end
    end
  end

  // APB checks
  // The APB side registers its synchronized reset on the third apb_clk edge.
  always @(negedge apb_clk) begin
    if (apb_edge >= 3 && !done) begin
      apb_checked++;
      for (int i = 0; i < APB_CONTROLS; i++) begin
        if ($isunknown(apb_control[i])) begin
          if (apb_first_unknown[i] < 0) begin
            apb_first_unknown[i] = apb_edge;
            $display("UNKNOWN %s is %b in the cycle after apb_clk edge %0d", apb_control_name[i],
                     apb_control[i], apb_edge);
          end
          apb_unknown_cycles[i]++;
        end
      end
      if (!apb_psel && (apb_pready === 1'b1 || apb_pslverr === 1'b1)) begin
        apb_failures++;
        $display("WRONG apb_pready %b apb_pslverr %b outside an access, apb_clk edge %0d",
                 apb_pready, apb_pslverr, apb_edge);
      end
    end
  end

  // summary
  initial begin
    int unknown_outputs;

    wait (probe_done && apb_done);
    done = 1;
    unknown_outputs = 0;
    $display("release edge %0d, %0d clk cycles and %0d apb_clk cycles checked", release_edge,
             core_checked, apb_checked);
    $display("%0d lookups, %0d early and %0d final predictions", lookups, early_results,
             final_results);
    for (int i = 0; i < CORE_CONTROLS; i++) begin
      if (core_first_unknown[i] >= 0) begin
        unknown_outputs++;
        $display("  %s unknown in %0d cycles, first after edge %0d", core_control_name[i],
                 core_unknown_cycles[i], core_first_unknown[i]);
      end else begin
        $display("  %s known in every cycle", core_control_name[i]);
      end
    end
    for (int i = 0; i < APB_CONTROLS; i++) begin
      if (apb_first_unknown[i] >= 0) begin
        unknown_outputs++;
        $display("  %s unknown in %0d cycles, first after apb_clk edge %0d", apb_control_name[i],
                 apb_unknown_cycles[i], apb_first_unknown[i]);
      end else begin
        $display("  %s known in every cycle", apb_control_name[i]);
      end
    end
    if (lookups != PROBE_LOOKUPS || early_results != PROBE_LOOKUPS || final_results != PROBE_LOOKUPS)
      wrong($sformatf("%0d lookups gave %0d early and %0d final predictions", lookups,
                      early_results, final_results));
    if (unknown_outputs > 0 || wrong_values > 0 || bad_results > 0 || apb_failures > 0 ||
        core_checked == 0 || apb_checked == 0) begin
      $error("RESET FAIL btb_top: %0d control outputs unknown, %0d wrong values, %0d bad results, %0d APB failures",
             unknown_outputs, wrong_values, bad_results, apb_failures);
    end else begin
      $display("RESET PASS btb_top: %0d clk cycles, %0d apb_clk cycles", core_checked,
               apb_checked);
    end
    $finish;
  end

endmodule
