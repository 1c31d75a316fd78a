// Self-checking testbench of btb_top against the reference model
`timescale 1ns/1ps

module btb_tb;

  import btb_ref_pkg::*;

  localparam int L0_ENTRIES = 112;

  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_MISS = 1;
  localparam int EXPECT_HIT = 2;
  localparam int EXPECT_NOT_TARGET = 3;

  localparam real APB_PERIOD_NS = 10.0;
  localparam int APB_TIMEOUT_CYCLES = 400;

  // ports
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

  // run state
  string       test_name;
  int          seed;
  real         period_ns;
  int          failures;
  int          failure_limit;
  bit          sram_random;
  longint      cycles;
  btb_ref_model model;
  event        stepped;
  logic [63:0] rng;

  // ------------------------------------------------------------------
  // reporting and random numbers

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL [%.3f ns, edge %0d] %s", $realtime, model == null ? -1 : model.now, text);
    if (failures >= failure_limit) begin
      $display("BENCH FAIL: too many failures, stopping");
      $finish;
    end
  endfunction

  function automatic logic [31:0] random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[31:0];
  endfunction

  function automatic int below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic logic [45:0] random46();
    return {random32(), random32()};
  endfunction

  // ------------------------------------------------------------------
  // stimulus agents, run by the core monitor at every step

  typedef struct {
    bit          valid;
    logic [45:0] addr;
    logic [4:0]  slot;
    logic [15:0] hist;
    int          early_mode;
    logic [1:0]  early_type;
    logic [45:0] early_target;
    int          final_mode;
    logic [1:0]  final_type;
    logic [45:0] final_target;
    int          word;
    string       label;
  } fetch_item_t;

  typedef struct {
    logic [45:0] addr;
    logic [4:0]  slot;
    logic [2:0]  gen;
    logic [15:0] hist;
    logic [45:0] target;
    logic [1:0]  kind;
    logic        taken;
    longint      not_before;
  } update_item_t;

  typedef struct {
    longint      due;
    bit          is_final;
    int          mode;
    logic [1:0]  kind;
    logic [45:0] target;
    int          word;
    string       label;
  } expectation_t;

  fetch_item_t  fetch_queue [$];
  fetch_item_t  fetch_current;
  bit           fetch_busy;
  update_item_t update_queue [$];
  bit           update_busy;
  int           recycle_queue [$];
  bit           recycle_busy;
  bit           recycle_acked;
  expectation_t expectations [$];
  longint       last_lookup_edge;
  longint       last_update_edge;
  longint       last_ack_edge;
  int           acks_seen;
  int           lookups_seen;
  int           updates_seen;

  function automatic void drive_fetch_idle();
    fetch_valid = 0;
    fetch_addr = 0;
    fetch_slot = 0;
    fetch_hist = 0;
  endfunction

  function automatic void fetch_load();
    if (fetch_busy) return;
    if (fetch_queue.size() == 0) begin
      drive_fetch_idle();
      return;
    end
    fetch_current = fetch_queue.pop_front();
    fetch_busy = fetch_current.valid;
    fetch_valid = fetch_current.valid;
    fetch_addr = fetch_current.valid ? fetch_current.addr : 46'd0;
    fetch_slot = fetch_current.valid ? fetch_current.slot : 5'd0;
    fetch_hist = fetch_current.valid ? fetch_current.hist : 16'd0;
  endfunction

  function automatic void update_load();
    update_item_t item;
    if (update_busy || update_queue.size() == 0) return;
    if (update_queue[0].not_before > model.now) return;
    item = update_queue.pop_front();
    update_busy = 1;
    upd_valid = 1;
    upd_addr = item.addr;
    upd_slot = item.slot;
    upd_gen = item.gen;
    upd_hist = item.hist;
    upd_target = item.target;
    upd_type = item.kind;
    upd_taken = item.taken;
  endfunction

  function automatic void drive_update_idle();
    upd_valid = 0;
    upd_addr = 0;
    upd_slot = 0;
    upd_gen = 0;
    upd_hist = 0;
    upd_target = 0;
    upd_type = 0;
    upd_taken = 0;
  endfunction

  // The recycle request is held through the edge that samples slot_ack high, so the next
  // one is presented a cycle after the acknowledge is seen.
  function automatic void recycle_load();
    if (recycle_busy || recycle_queue.size() == 0) return;
    recycle_busy = 1;
    recycle_acked = 0;
    slot_req = 1;
    slot_id = 5'(recycle_queue.pop_front());
  endfunction

  function automatic void add_expectation(longint lookup_at, fetch_item_t item);
    expectation_t e;
    e.label = item.label;
    e.word = item.word;
    if (item.early_mode != EXPECT_NONE) begin
      e.due = lookup_at + 4;
      e.is_final = 0;
      e.mode = item.early_mode;
      e.kind = item.early_type;
      e.target = item.early_target;
      expectations.push_back(e);
    end
    if (item.final_mode != EXPECT_NONE) begin
      e.due = lookup_at + 5;
      e.is_final = 1;
      e.mode = item.final_mode;
      e.kind = item.final_type;
      e.target = item.final_target;
      expectations.push_back(e);
    end
  endfunction

  function automatic void run_agents();
    // lookups
    if (fetch_busy && model.accepted_lookup) begin
      fetch_busy = 0;
      last_lookup_edge = model.now;
      add_expectation(model.now, fetch_current);
    end
    fetch_load();

    // resolutions
    if (update_busy && model.accepted_update) begin
      update_busy = 0;
      last_update_edge = model.now;
      drive_update_idle();
    end
    update_load();

    // recycles
    if (recycle_busy) begin
      if (recycle_acked) begin
        recycle_busy = 0;
        slot_req = 0;
        slot_id = 0;
      end else if (slot_ack === 1'b1) begin
        recycle_acked = 1;
      end
    end
    recycle_load();
  endfunction

  // ------------------------------------------------------------------
  // core monitor: step the model, compare every output, run the checks

  core_outputs_t seen;
  bit            ready_before;
  bit            upd_ready_before;
  bit [5:0]      accepted_history;
  longint        epoch [32];
  longint        epoch_base;
  longint        lookup_epoch [8];
  logic [41:0]   lookup_packet [8];
  logic [4:0]    lookup_slot [8];
  bit            trained [logic [63:0]];
  longint        valid_cycles;
  longint        accepted_cycles;
  longint        figure_from;

  function automatic logic [63:0] branch_key(logic [4:0] slot, longint branch_epoch,
                                             logic [41:0] packet, logic [3:0] word);
    logic [11:0] stored = main_tag(packet) ^ {10'b0, word[1:0]};
    return {slot, branch_epoch[19:0], word[3:2], packet[7:0], stored};
  endfunction

  function automatic core_outputs_t dut_outputs();
    core_outputs_t o;
    o.fetch_ready = fetch_ready;
    o.upd_ready = upd_ready;
    o.slot_ack = slot_ack;
    o.early_valid = pred_early_valid;
    o.early_hit = pred_early_hit;
    o.early_offset = pred_early_offset;
    o.early_type = pred_early_type;
    o.early_target = pred_early_target;
    o.final_valid = pred_final_valid;
    o.final_hit = pred_final_hit;
    o.final_offset = pred_final_offset;
    o.final_type = pred_final_type;
    o.final_target = pred_final_target;
    o.final_gen = pred_final_gen;
    return o;
  endfunction

  function automatic string field_diff(string name, logic [63:0] got, logic [63:0] want);
    if (got === want) return "";
    return $sformatf(" %s seen %0h expected %0h;", name, got, want);
  endfunction

  function automatic void compare_outputs();
    core_outputs_t want = model.out;
    string text;
    if (seen === want) return;
    text = {field_diff("fetch_ready", 64'(seen.fetch_ready), 64'(want.fetch_ready)),
            field_diff("upd_ready", 64'(seen.upd_ready), 64'(want.upd_ready)),
            field_diff("slot_ack", 64'(seen.slot_ack), 64'(want.slot_ack)),
            field_diff("pred_early_valid", 64'(seen.early_valid), 64'(want.early_valid)),
            field_diff("pred_early_hit", 64'(seen.early_hit), 64'(want.early_hit)),
            field_diff("pred_early_offset", 64'(seen.early_offset), 64'(want.early_offset)),
            field_diff("pred_early_type", 64'(seen.early_type), 64'(want.early_type)),
            field_diff("pred_early_target", 64'(seen.early_target), 64'(want.early_target)),
            field_diff("pred_final_valid", 64'(seen.final_valid), 64'(want.final_valid)),
            field_diff("pred_final_hit", 64'(seen.final_hit), 64'(want.final_hit)),
            field_diff("pred_final_offset", 64'(seen.final_offset), 64'(want.final_offset)),
            field_diff("pred_final_type", 64'(seen.final_type), 64'(want.final_type)),
            field_diff("pred_final_target", 64'(seen.final_target), 64'(want.final_target)),
            field_diff("pred_final_gen", 64'(seen.final_gen), 64'(want.final_gen))};
    fail($sformatf("outputs differ from the model:%s", text));
  endfunction

  // Both latencies, from the ports alone: 5 cycles to the early and 6 to the final prediction.
  function automatic void check_latency(bit accepted);
    accepted_history = {accepted_history[4:0], accepted};
    if (model.reset_acted || !model.known) begin
      accepted_history = 0;
      return;
    end
    if (seen.early_valid !== accepted_history[4])
      fail($sformatf("pred_early_valid %b, but a lookup %s accepted 4 edges before",
                     seen.early_valid, accepted_history[4] ? "was" : "was not"));
    if (seen.final_valid !== accepted_history[5])
      fail($sformatf("pred_final_valid %b, but a lookup %s accepted 5 edges before",
                     seen.final_valid, accepted_history[5] ? "was" : "was not"));
  endfunction

  // A hit must name a branch that a resolution wrote in the lookup's own epoch, counting every
  // recycle since reset, so a generation that wrapped round can't hide a stale entry.
  function automatic void check_epochs(bit accepted, bit update_accepted);
    int ring = model.now % 8;
    int old_ring = (model.now - 5 + 64) % 8;
    int early_ring = (model.now - 4 + 64) % 8;

    if (model.reset_acted) begin
      epoch_base += 1024;
      for (int s = 0; s < 32; s++) epoch[s] = epoch_base;
    end
    if (!model.known) return;

    if (slot_ack === 1'b1) epoch[slot_id]++;
    if (accepted) begin
      lookup_epoch[ring] = epoch[fetch_slot];
      lookup_packet[ring] = fetch_addr[45:4];
      lookup_slot[ring] = fetch_slot;
    end
    // A resolution belongs to the latest epoch of its generation at or before the slot's own,
    // because the branch unit holds it across at most seven recycles. Once the slot is bumped
    // its lookups are in later epochs, and a bump at the accepting edge itself drops the
    // resolution whatever its generation, so that one trains nothing.
    if (update_accepted && !(slot_ack === 1'b1 && slot_id == upd_slot)) begin
      longint e = epoch[upd_slot] - longint'(3'(3'(epoch[upd_slot]) - upd_gen));
      trained[branch_key(upd_slot, e, upd_addr[45:4], upd_addr[3:0])] = 1;
    end
    if (seen.early_valid === 1'b1 && seen.early_hit === 1'b1) begin
      logic [63:0] key = branch_key(lookup_slot[early_ring], lookup_epoch[early_ring],
                                    lookup_packet[early_ring], seen.early_offset);
      if (!trained.exists(key))
        fail($sformatf("early hit at word %0d of packet %0h slot %0d names no branch of its epoch",
                       seen.early_offset, lookup_packet[early_ring], lookup_slot[early_ring]));
    end
    if (seen.final_valid === 1'b1 && seen.final_hit === 1'b1) begin
      logic [63:0] key = branch_key(lookup_slot[old_ring], lookup_epoch[old_ring],
                                    lookup_packet[old_ring], seen.final_offset);
      if (!trained.exists(key))
        fail($sformatf("final hit at word %0d of packet %0h slot %0d names no branch of its epoch",
                       seen.final_offset, lookup_packet[old_ring], lookup_slot[old_ring]));
    end
  endfunction

  function automatic void check_expectations();
    int i = 0;
    while (i < expectations.size()) begin
      expectation_t e = expectations[i];
      logic hit;
      logic [1:0] kind;
      logic [45:0] target;
      logic [3:0] word;
      bit ok;
      if (e.due != model.now) begin
        i++;
        continue;
      end
      hit = e.is_final ? seen.final_hit : seen.early_hit;
      kind = e.is_final ? seen.final_type : seen.early_type;
      target = e.is_final ? seen.final_target : seen.early_target;
      word = e.is_final ? seen.final_offset : seen.early_offset;
      case (e.mode)
        EXPECT_MISS: ok = hit === 1'b0;
        EXPECT_HIT: ok = hit === 1'b1 && kind === e.kind && target === e.target &&
                         (e.word < 0 || word === 4'(e.word));
        EXPECT_NOT_TARGET: ok = hit === 1'b0 || target !== e.target;
        default: ok = 1;
      endcase
      if (!ok)
        fail($sformatf("%s: %s prediction hit %b word %0d type %0d target %0h, expected %s%0h",
                       e.label, e.is_final ? "final" : "early", hit, word, kind, target,
                       e.mode == EXPECT_MISS ? "a miss " :
                       e.mode == EXPECT_NOT_TARGET ? "anything but target " : "target ",
                       e.target));
      expectations.delete(i);
    end
  endfunction

  function automatic void core_step();
    core_inputs_t in;
    bit accepted;
    bit update_accepted;

    in.rst_n = rst_n;
    in.fetch_valid = fetch_valid;
    in.fetch_addr = fetch_addr;
    in.fetch_slot = fetch_slot;
    in.fetch_hist = fetch_hist;
    in.upd_valid = upd_valid;
    in.upd_addr = upd_addr;
    in.upd_slot = upd_slot;
    in.upd_gen = upd_gen;
    in.upd_hist = upd_hist;
    in.upd_target = upd_target;
    in.upd_type = upd_type;
    in.upd_taken = upd_taken;
    in.slot_req = slot_req;
    in.slot_id = slot_id;

    accepted = fetch_valid && ready_before;
    update_accepted = upd_valid && upd_ready_before;

    model.step(in, $realtime);
    cycles++;
    seen = dut_outputs();

    if (model.known) begin
      compare_outputs();
      if (model.errors > 0) begin
        fail($sformatf("model assertion: %s", model.last_error));
        model.errors = 0;
      end
    end
    check_latency(accepted && model.known);
    check_epochs(accepted, update_accepted);
    check_expectations();

    if (model.known && model.now >= figure_from) begin
      if (fetch_valid) valid_cycles++;
      if (accepted) accepted_cycles++;
    end
    if (accepted) lookups_seen++;
    if (update_accepted) updates_seen++;
    if (model.known && slot_ack === 1'b1) begin
      acks_seen++;
      last_ack_edge = model.now;
    end

    ready_before = model.known ? seen.fetch_ready : 1'b0;
    upd_ready_before = model.known ? seen.upd_ready : 1'b0;
    run_agents();
  endfunction

  task automatic core_monitor();
    @(posedge clk);
    forever begin
      @(negedge clk);
      core_step();
      ->stepped;
    end
  endtask

  // ------------------------------------------------------------------
  // APB master and its checks

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          ticket;
  } apb_request_t;

  localparam int APB_IDLE = 0;
  localparam int APB_SETUP = 1;
  localparam int APB_ACCESS = 2;
  localparam int APB_DONE = 3;

  apb_request_t apb_queue [$];
  apb_request_t apb_current;
  int           apb_state;
  int           apb_wait;
  realtime      apb_start_time;
  int           apb_issued;
  int           apb_finished;
  logic [31:0]  apb_result_data [64];
  bit           apb_result_err [64];
  bit [2:0]     apb_reset_samples;
  bit           apb_known;
  int           apb_reset_request;
  int           apb_reset_left;
  bit           slot_sel_alternative_valid;
  logic [4:0]   slot_sel_alternative;
  int           apb_checked;

  function automatic int register_index(logic [11:0] addr);
    return int'(addr[11:2]);
  endfunction

  function automatic bit register_mapped(logic [11:0] addr);
    return addr[11:2] < REG_COUNT;
  endfunction

  function automatic bit register_writable(logic [11:0] addr);
    int index = register_index(addr);
    return register_mapped(addr) && index != REG_ID && index != REG_STATUS && index != REG_SLOT_INFO;
  endfunction

  function automatic void apply_write(apb_request_t request);
    int index = register_index(request.addr);
    case (index)
      REG_CTRL:       if (request.strb[0]) model.pred_off = request.data[0];
      REG_SLOT_SEL:   if (request.strb[0]) model.slot_sel = request.data[4:0];
      REG_LOOKUPS:    model.lookups = 0;
      REG_FINAL_HITS: model.final_hits = 0;
      REG_UPDATES:    model.updates = 0;
      REG_DROPPED:    model.dropped = 0;
      REG_RECYCLES:   model.recycles = 0;
      default: ;
    endcase
  endfunction

  // An access is answered at some clk edge between its setup phase and pready, so the answer
  // must match the model at one of the edges in that window.
  function automatic void apb_judge(apb_request_t request, realtime start, realtime stop,
                                    logic [31:0] data, logic err);
    int index = register_index(request.addr);
    bit mapped = register_mapped(request.addr);
    bit writable = register_writable(request.addr);
    bit matched = 0;
    bit performed_before_reset = 0;
    bit performed_after_reset = 0;
    bit reset_seen = 0;
    realtime low = start - 2.0 * period_ns;
    realtime high = stop + period_ns;

    apb_checked++;
    if (err !== 1'b0 && err !== 1'b1) begin
      fail($sformatf("apb_pslverr unknown for offset %03h", request.addr));
      return;
    end

    for (int n = 0; n < HISTORY; n++) begin
      int i = (model.hist_next + n) % HISTORY;
      int state = model.hist_state[i];
      realtime stamp = model.hist_time[i];
      if (stamp < low || stamp > high) continue;
      if (model.hist_reset[i]) reset_seen = 1;

      if (state != CORE_RUNNING && err === 1'b1 && data === 32'd0) matched = 1;
      if (state == CORE_IN_RESET) continue;

      if (!mapped || (request.write && !writable)) begin
        if (err === 1'b1 && data === 32'd0) matched = 1;
      end else if (request.write) begin
        if (err === 1'b0 && data === 32'd0 && !model.hist_reset[i]) begin
          matched = 1;
          if (reset_seen) performed_after_reset = 1;
          else performed_before_reset = 1;
        end
      end else if (err === 1'b0) begin
        logic [31:0] want = model.hist_reg[i][index];
        if (data === want) matched = 1;
        if (index == REG_STATUS && data === model.hist_status_alt[i]) matched = 1;
        if (index == REG_SLOT_SEL && slot_sel_alternative_valid &&
            data === {27'd0, slot_sel_alternative}) begin
          matched = 1;
          model.slot_sel = slot_sel_alternative;
        end
      end
    end

    if (index == REG_SLOT_SEL && !request.write && err === 1'b0) slot_sel_alternative_valid = 0;

    if (!matched) begin
      fail($sformatf("APB %s of offset %03h answered data %08h error %b, which no edge of its window gives (model now %08h)",
                     request.write ? "write" : "read", request.addr, data, err,
                     mapped ? model.register_value(index) : 32'd0));
      return;
    end

    // write effects: a write performed before a core reset took effect is wiped by it
    if (request.write && err === 1'b0 && writable) begin
      if (!reset_seen || (performed_after_reset && !performed_before_reset)) begin
        apply_write(request);
      end else if (performed_after_reset && performed_before_reset) begin
        if (index == REG_SLOT_SEL && request.strb[0]) begin
          slot_sel_alternative_valid = 1;
          slot_sel_alternative = request.data[4:0];
        end
      end
    end
  endfunction

  function automatic void apb_drive_idle();
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    apb_pstrb = 0;
    apb_pprot = 0;
  endfunction

  function automatic void apb_start();
    if (apb_queue.size() == 0 || !apb_rst_n) return;
    apb_current = apb_queue.pop_front();
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = apb_current.write;
    apb_paddr = apb_current.addr;
    apb_pwdata = apb_current.write ? apb_current.data : random32();
    apb_pstrb = apb_current.write ? apb_current.strb : 4'd0;
    apb_pprot = 3'(below(8));
    apb_start_time = $realtime;
    apb_state = APB_SETUP;
    apb_wait = 0;
  endfunction

  function automatic void apb_finish(logic [31:0] data, bit err);
    int slot = apb_current.ticket % 64;
    apb_result_data[slot] = data;
    apb_result_err[slot] = err;
    apb_finished++;
  endfunction

  function automatic void apb_cycle();
    apb_reset_samples = {apb_reset_samples[1:0], apb_rst_n};
    if (apb_reset_samples == 3'b000) apb_known = 1;

    // output rules
    if (apb_known) begin
      if (apb_reset_samples == 3'b000 &&
          (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'd0))
        fail($sformatf("APB outputs not 0 during the APB reset: pready %b pslverr %b prdata %08h",
                       apb_pready, apb_pslverr, apb_prdata));
      if (apb_pready !== 1'b1 && (apb_prdata !== 32'd0 || apb_pslverr !== 1'b0))
        fail($sformatf("apb_pready %b with prdata %08h pslverr %b", apb_pready, apb_prdata,
                       apb_pslverr));
      if (apb_pready === 1'b1 && apb_state != APB_ACCESS && apb_reset_samples == 3'b111)
        fail("apb_pready high outside an access phase");
    end

    // APB reset requested by a test; an access in flight is abandoned
    if (apb_reset_left > 0) begin
      apb_reset_left--;
      if (apb_reset_left == 0) begin
        apb_rst_n = 1;
        apb_start();
      end
      return;
    end
    if (apb_reset_request > 0) begin
      apb_rst_n = 0;
      apb_reset_left = apb_reset_request;
      apb_reset_request = 0;
      if (apb_state != APB_IDLE) begin
        if (apb_current.write && register_index(apb_current.addr) == REG_SLOT_SEL &&
            apb_current.strb[0]) begin
          slot_sel_alternative_valid = 1;
          slot_sel_alternative = apb_current.data[4:0];
        end
        apb_finish(0, 0);
      end
      apb_drive_idle();
      apb_state = APB_IDLE;
      return;
    end

    case (apb_state)
      APB_IDLE: apb_start();
      APB_SETUP: begin
        apb_penable = 1;
        apb_state = APB_ACCESS;
      end
      APB_ACCESS: begin
        if (apb_pready === 1'b1) begin
          apb_judge(apb_current, apb_start_time, $realtime, apb_prdata, apb_pslverr);
          apb_finish(apb_prdata, apb_pslverr);
          apb_state = APB_DONE;
        end else if (++apb_wait > APB_TIMEOUT_CYCLES) begin
          fail($sformatf("APB access of offset %03h not answered in %0d cycles", apb_current.addr,
                         APB_TIMEOUT_CYCLES));
          apb_finish(0, 1);
          apb_drive_idle();
          apb_state = APB_IDLE;
        end
      end
      APB_DONE: begin
        apb_drive_idle();
        apb_state = APB_IDLE;
        apb_start();
      end
      default: apb_state = APB_IDLE;
    endcase
  endfunction

  task automatic apb_agent();
    @(posedge apb_clk);
    forever begin
      @(negedge apb_clk);
      apb_cycle();
    end
  endtask

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                            output logic [31:0] rdata, output bit err);
    apb_request_t request;
    int ticket = apb_issued++;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.strb = strb;
    request.ticket = ticket;
    apb_queue.push_back(request);
    while (apb_finished <= ticket) @(negedge apb_clk);
    rdata = apb_result_data[ticket % 64];
    err = apb_result_err[ticket % 64];

    // back in step with clk, so that a caller's next drive is not on a clk edge
    @(stepped);
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    bit err;
    apb_access(0, addr, 0, 0, data, err);
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hf);
    logic [31:0] unused;
    bit err;
    apb_access(1, addr, data, strb, unused, err);
  endtask

  task automatic apb_expect(bit write, logic [11:0] addr, logic [31:0] data, bit want_err,
                            string label, logic [3:0] strb = 4'hf);
    logic [31:0] rdata;
    bit err;
    apb_access(write, addr, data, strb, rdata, err);
    if (err != want_err) fail($sformatf("%s: pslverr %b, expected %b", label, err, want_err));
  endtask

  task automatic apb_expect_value(logic [11:0] addr, logic [31:0] want, string label);
    logic [31:0] rdata;
    bit err;
    apb_access(0, addr, 0, 0, rdata, err);
    if (err || rdata !== want)
      fail($sformatf("%s: read %08h error %b, expected %08h", label, rdata, err, want));
  endtask

  // ------------------------------------------------------------------
  // test helpers

  task automatic tick(int count = 1);
    repeat (count) @(stepped);
  endtask

  function automatic fetch_item_t lookup_item(logic [45:0] addr, logic [4:0] slot,
                                              logic [15:0] hist = 0, string label = "lookup");
    fetch_item_t item;
    item.valid = 1;
    item.addr = addr;
    item.slot = slot;
    item.hist = hist;
    item.early_mode = EXPECT_NONE;
    item.early_type = 0;
    item.early_target = 0;
    item.final_mode = EXPECT_NONE;
    item.final_type = 0;
    item.final_target = 0;
    item.word = -1;
    item.label = label;
    return item;
  endfunction

  function automatic fetch_item_t idle_item();
    fetch_item_t item = lookup_item(0, 0);
    item.valid = 0;
    return item;
  endfunction

  function automatic void push_fetch(fetch_item_t item);
    fetch_queue.push_back(item);
    fetch_load();
  endfunction

  function automatic void push_idle(int count = 1);
    repeat (count) fetch_queue.push_back(idle_item());
    fetch_load();
  endfunction

  function automatic void push_lookup(logic [45:0] addr, logic [4:0] slot, logic [15:0] hist = 0);
    push_fetch(lookup_item(addr, slot, hist));
  endfunction

  // lookup with both predictions expected
  function automatic void push_expect(logic [45:0] addr, logic [4:0] slot, logic [15:0] hist,
                                      int early_mode, int final_mode, logic [1:0] kind,
                                      logic [45:0] target, int word, string label);
    fetch_item_t item = lookup_item(addr, slot, hist, label);
    item.early_mode = early_mode;
    item.early_type = kind;
    item.early_target = target;
    item.final_mode = final_mode;
    item.final_type = kind;
    item.final_target = target;
    item.word = word;
    push_fetch(item);
  endfunction

  function automatic void push_update(logic [45:0] addr, logic [4:0] slot, logic [2:0] gen,
                                      logic [15:0] hist, logic [45:0] target, logic [1:0] kind,
                                      logic taken = 1, longint not_before = 0);
    update_item_t item;
    item.addr = addr;
    item.slot = slot;
    item.gen = gen;
    item.hist = hist;
    item.target = target;
    item.kind = kind;
    item.taken = taken;
    item.not_before = not_before;
    update_queue.push_back(item);
    update_load();
  endfunction

  function automatic void push_recycle(int slot);
    recycle_queue.push_back(slot);
    recycle_load();
  endfunction

  function automatic logic [2:0] current_gen(int slot);
    return 3'(epoch[slot]);
  endfunction

  // resolution with the slot's current generation
  function automatic void train(logic [45:0] addr, logic [4:0] slot, logic [15:0] hist,
                                logic [45:0] target, logic [1:0] kind, logic taken = 1);
    push_update(addr, slot, current_gen(slot), hist, target, kind, taken);
  endfunction

  task automatic wait_fetch_drained();
    while (fetch_queue.size() > 0 || fetch_busy) tick();
  endtask

  task automatic wait_updates_done();
    while (update_queue.size() > 0 || update_busy || model.upd_queue.size() > 0 ||
           model.job_active && model.job_is_update || model.rewrite_pending) tick();
  endtask

  task automatic wait_recycles_done();
    while (recycle_queue.size() > 0 || recycle_busy) tick();
  endtask

  task automatic wait_quiet(int extra = 8);
    wait_fetch_drained();
    wait_updates_done();
    wait_recycles_done();
    tick(extra);
  endtask

  task automatic wait_sweep_idle();
    while (model.sweep_running || !model.counts_clear()) tick();
    tick(2);
  endtask

  task automatic wait_edge(longint target_edge);
    while (model.now < target_edge) tick();
  endtask

  task automatic core_reset(int length);
    rst_n = 0;
    tick(length);
    rst_n = 1;
  endtask

  // Every set after the initial clear
  // With +sram_random the SRAM model starts every way as a live entry of slot 0, generation 0
  // and tag RANDOM_START_TAG in both tables' layouts, so these lookups hit any row that the
  // clear left. The indirect table is read only for a winner of type 3, so its rows are looked
  // up through one trained indirect branch, with a history for each row that matches the start
  // entry's tag at that branch's word.
  localparam logic [11:0] RANDOM_START_TAG = 12'h968;

  task automatic look_up_every_set();
    logic [41:0] packet = 42'h2a5_1000_003c;
    int word = 6;
    logic [7:0] high = indirect_tag(packet, 0) ^ RANDOM_START_TAG[9:2] ^ 8'(word);

    for (int set = 0; set < 256; set++)
      push_expect({packet_in_set(8'(set), {22'd0, RANDOM_START_TAG}), 4'd0}, 0, 0, EXPECT_MISS,
                  EXPECT_MISS, 0, 0, -1, "main set after a clear from random contents");
    wait_fetch_drained();

    train(branch_at(packet, word), 0, 0, 46'h155_5555_5550, 3);
    wait_updates_done();
    for (int set = 0; set < 256; set++)
      push_expect({packet, 4'd0}, 0, {high, 8'(set) ^ packet[7:0] ^ high}, EXPECT_MISS,
                  EXPECT_MISS, 0, 0, -1, "indirect set after a clear from random contents");
    wait_quiet();
  endtask

  // Every run starts with a lookup of set 0 held from reset, so it is accepted at F0, and
  // ends its clear with another lookup of set 0.
  task automatic start_core(bit wait_clear = 1);
    rst_n = 0;
    apb_reset_request = 0;
    push_expect({42'h0aa_5500_0000, 4'd0}, 0, 0, EXPECT_MISS, EXPECT_MISS, 0, 0, -1,
                "lookup at F0");
    tick(6);
    rst_n = 1;
    while (!model.ready) tick();
    tick();
    if (!model.accepted_lookup) fail("the lookup held through reset was not accepted at F0");
    if (!wait_clear) return;
    wait_edge(model.first_ready + 255);
    push_expect({42'h155_0000_0100, 4'd3}, 1, 0, EXPECT_MISS, EXPECT_MISS, 0, 0, -1,
                "set 0 after the clear");
    tick();
    if (sram_random) look_up_every_set();
    figure_from = model.now;
  endtask

  task automatic finish_run();
    wait_quiet(16);
    if (expectations.size() > 0) fail($sformatf("%0d expectations never came due", expectations.size()));
    $display("FIGURE cycles %0d", cycles);
    $display("%0d lookups, %0d resolutions, %0d recycles, %0d APB accesses checked",
             lookups_seen, updates_seen, acks_seen, apb_checked);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  endtask

  // ------------------------------------------------------------------
  // shared addresses

  function automatic logic [45:0] branch_at(logic [41:0] packet, int word);
    return {packet, 4'(word)};
  endfunction

  function automatic logic [45:0] near_target(logic [45:0] addr, logic [41:0] offset);
    return {addr[45:42], offset};
  endfunction

  // packet of a given main set, with a tag chosen by its upper bits
  function automatic logic [41:0] packet_in_set(logic [7:0] set, logic [33:0] upper);
    return {upper, set};
  endfunction

  // ------------------------------------------------------------------
  // background traffic over small pools

  bit          traffic_on;
  logic [31:0] forked_data [4];
  logic [41:0] slot_packets [32];
  logic [45:0] slot_near [32];
  logic [45:0] slot_far [32];
  logic [41:0] pool_packets [$];
  logic [4:0]  pool_slots [$];
  logic [15:0] pool_hists [$];
  int          traffic_fetch_percent;
  int          traffic_update_percent;
  int          traffic_recycle_permille;
  int          traffic_far_percent;

  function automatic logic [45:0] far_target(logic [45:0] addr);
    logic [45:0] target = random46();
    if (target[45:42] == addr[45:42]) target[45:42] = ~addr[45:42];
    return target;
  endfunction

  // resolution of the branch the lookup found, or of another word after its offset
  function automatic void resolve(logic [45:0] lookup_addr, logic [4:0] slot, logic [15:0] hist,
                                  logic [2:0] gen, bit hit, logic [3:0] word);
    logic [3:0] start = lookup_addr[3:0];
    logic [3:0] resolved = hit && chance(70) ? word : 4'(start + below(16 - start));
    logic [45:0] addr = {lookup_addr[45:4], resolved};
    logic [1:0] kind = 2'(1 + below(3));
    logic [45:0] target = chance(traffic_far_percent) ? far_target(addr) :
                          near_target(addr, {random32(), random32()});
    logic [2:0] resolved_gen = gen;
    logic [15:0] resolved_hist = hist;
    if (chance(4)) kind = 0;
    if (chance(10)) resolved_gen = current_gen(slot);
    else if (chance(5)) resolved_gen = 3'(below(8));
    if (chance(10) && pool_hists.size() > 0) resolved_hist = pool_hists[below(pool_hists.size())];
    push_update(addr, slot, resolved_gen, resolved_hist, target, kind, !chance(12),
                model.now + below(10));
  endfunction

  function automatic logic [45:0] pool_addr();
    logic [41:0] packet = pool_packets[below(pool_packets.size())];
    return {packet, chance(40) ? 4'd0 : 4'(below(16))};
  endfunction

  task automatic background_traffic();
    while (traffic_on) begin
      if (fetch_queue.size() == 0 && !fetch_busy) begin
        if (chance(traffic_fetch_percent))
          push_lookup(pool_addr(), pool_slots[below(pool_slots.size())],
                      pool_hists[below(pool_hists.size())]);
        else
          push_idle();
      end
      if (seen.final_valid === 1'b1 && chance(traffic_update_percent) && update_queue.size() < 16)
        resolve(model.final_addr, model.final_slot, model.final_hist, seen.final_gen,
                seen.final_hit === 1'b1, seen.final_offset);
      if (below(1000) < traffic_recycle_permille && recycle_queue.size() == 0)
        push_recycle(pool_slots[below(pool_slots.size())]);
      tick();
    end
  endtask

  // random register traffic; CTRL and the counters are left alone so predictions stay exact
  task automatic apb_background();
    logic [31:0] data;
    bit err;
    while (traffic_on) begin
      int pick = below(100);
      if (pick < 60)
        apb_access(0, 12'(4 * below(REG_COUNT)) | 12'(below(4)), 0, 0, data, err);
      else if (pick < 70)
        apb_access(0, 12'h028 + 12'(4 * below(1000)), 0, 0, data, err);
      else if (pick < 85)
        apb_access(1, 12'h020, random32(), 4'(below(16)), data, err);
      else
        apb_access(1, pick < 92 ? 12'h000 : 12'h024, random32(), 4'hf, data, err);
      repeat (below(12)) @(negedge apb_clk);
    end
  endtask

  function automatic void set_pools(int packets, int slots, int hists);
    pool_packets.delete();
    pool_slots.delete();
    pool_hists.delete();
    for (int i = 0; i < packets; i++) pool_packets.push_back({random32(), random32()});
    for (int i = 0; i < slots; i++) pool_slots.push_back(5'(i * 5 + 1));
    for (int i = 0; i < hists; i++) pool_hists.push_back(random32());
  endfunction

  // ------------------------------------------------------------------
  // workload: a program of branches, fetched with idle cycles, trained by its resolutions

  localparam int PROGRAM_PACKETS = 240;

  logic [41:0] program_packet [PROGRAM_PACKETS];
  logic [4:0]  program_slot [PROGRAM_PACKETS];
  logic [15:0] program_hist [PROGRAM_PACKETS];
  int          program_branches [PROGRAM_PACKETS];
  int          program_word [PROGRAM_PACKETS][3];
  logic [1:0]  program_kind [PROGRAM_PACKETS][3];
  logic [45:0] program_target [PROGRAM_PACKETS][3];
  int          program_index [logic [41:0]];

  function automatic void make_program();
    for (int i = 0; i < PROGRAM_PACKETS; i++) begin
      int word = below(6);
      program_packet[i] = {random32(), random32()};
      program_slot[i] = 5'(below(3));
      program_hist[i] = random32();
      program_branches[i] = 1 + below(3);
      program_index[program_packet[i]] = i;
      for (int b = 0; b < 3; b++) begin
        logic [45:0] addr;
        int pick = below(100);
        program_word[i][b] = word;
        addr = {program_packet[i], 4'(word)};
        program_kind[i][b] = pick < 60 ? 2'd1 : pick < 85 ? 2'd2 : pick < 95 ? 2'd3 : 2'd1;
        program_target[i][b] = pick >= 95 || program_kind[i][b] == 3 ? far_target(addr) :
                               near_target(addr, {random32(), random32()});
        word = word + 1 + below(5);
        if (word > 15) word = 15;
      end
    end
  endfunction

  function automatic void program_resolution(logic [45:0] lookup_addr, logic [4:0] slot,
                                             logic [15:0] hist, logic [2:0] gen);
    int i;
    if (!program_index.exists(lookup_addr[45:4])) return;
    i = program_index[lookup_addr[45:4]];
    for (int b = 0; b < program_branches[i]; b++) begin
      if (program_word[i][b] >= lookup_addr[3:0]) begin
        logic [45:0] addr = {program_packet[i], 4'(program_word[i][b])};
        if (chance(3)) program_target[i][b] = near_target(addr, {random32(), random32()});
        push_update(addr, slot, gen, hist, program_target[i][b], program_kind[i][b], !chance(4),
                    model.now + below(6));
        return;
      end
    end
  endfunction

  task automatic test_workload();
    int hot;
    logic [31:0] data;
    real rate;

    start_core();
    make_program();

    // first pass trains every branch once
    for (int i = 0; i < PROGRAM_PACKETS; i++) begin
      for (int b = 0; b < program_branches[i]; b++) begin
        push_update({program_packet[i], 4'(program_word[i][b])}, program_slot[i], 0,
                    program_hist[i], program_target[i][b], program_kind[i][b]);
      end
    end

    traffic_on = 1;
    fork
      begin
        while (traffic_on) begin
          repeat (120) @(negedge apb_clk);
          apb_read(12'h00c, forked_data[0]);
          apb_read(12'h008, forked_data[0]);
        end
      end
    join_none

    for (int n = 0; n < 9000; n++) begin
      if (fetch_queue.size() == 0 && !fetch_busy) begin
        if (chance(88)) begin
          int i = chance(70) ? below(40) : below(PROGRAM_PACKETS);
          logic [3:0] offset = chance(60) ? 4'd0 : 4'(below(program_word[i][0] + 1));
          push_lookup({program_packet[i], offset}, program_slot[i], program_hist[i]);
        end else begin
          push_idle();
        end
      end
      if (seen.final_valid === 1'b1 && chance(20) && update_queue.size() < 12)
        program_resolution(model.final_addr, model.final_slot, model.final_hist, seen.final_gen);
      if (n % 3000 == 1500) push_recycle(below(3));
      tick();
    end
    traffic_on = 0;
    wait_quiet(20);

    for (int r = REG_LOOKUPS; r <= REG_RECYCLES; r++) apb_read(12'(4 * r), data);

    rate = valid_cycles == 0 ? 0.0 : real'(accepted_cycles) / real'(valid_cycles);
    $display("FIGURE lookup_rate %.4f", rate);
    if (accepted_cycles != valid_cycles)
      fail($sformatf("lookup rate %.4f: %0d of %0d cycles with fetch_valid accepted", rate,
                     accepted_cycles, valid_cycles));
  endtask

  // ------------------------------------------------------------------
  // random traffic on few packets and slots, so that requests meet

  task automatic test_random(bit busy);
    int length = 9000;
    start_core();
    set_pools(6, busy ? 4 : 3, 3);

    // packets sharing a set, one differing from another only in tag bit 0
    pool_packets[1] = {pool_packets[1][41:8], pool_packets[0][7:0]};
    pool_packets[2] = {pool_packets[2][41:8], pool_packets[0][7:0]};
    pool_packets[3] = pool_packets[0] ^ 42'h100;

    traffic_fetch_percent = busy ? 85 : 60;
    traffic_update_percent = busy ? 35 : 50;
    traffic_recycle_permille = busy ? 14 : 6;
    traffic_far_percent = 25;
    traffic_on = 1;
    fork
      background_traffic();
      apb_background();
    join_none

    for (int n = 0; n < length; n++) begin
      // now and then a burst of lookups of one packet, or a run of idle cycles
      if (n % 700 == 350) begin
        logic [41:0] packet = pool_packets[below(pool_packets.size())];
        logic [4:0] slot = pool_slots[0];
        for (int k = 0; k < 4; k++) push_lookup({packet, 4'(below(4))}, slot, pool_hists[0]);
      end
      if (n % 1900 == 1000) push_idle(40);
      if (n % 2500 == 2000) for (int k = 0; k < 4; k++) push_recycle(pool_slots[k % pool_slots.size()]);
      tick();
    end
    traffic_on = 0;
  endtask

  // ------------------------------------------------------------------
  // resets: core reset alone in mid-traffic, APB reset alone, accesses at each release

  task automatic test_reset();
    logic [41:0] packets [8];
    logic [31:0] data;
    longint k;
    longint first;
    bit rise_checked;

    start_core();
    set_pools(0, 0, 0);
    packets[0] = packet_in_set(8'd0, 34'h1_2345_6789);
    packets[1] = packet_in_set(8'd200, 34'h0_0abc_def1);
    for (int i = 2; i < 8; i++) packets[i] = {random32(), random32()};
    for (int i = 0; i < 8; i++) begin
      pool_packets.push_back(packets[i]);
      train(branch_at(packets[i], 4 + i), 0, 0, near_target(branch_at(packets[i], 0), 42'(i * 64)), 2);
    end
    pool_slots.push_back(0);
    pool_hists.push_back(0);
    wait_updates_done();
    for (int i = 0; i < 8; i++) begin
      push_expect(branch_at(packets[i], 0), 0, 0, EXPECT_NONE, EXPECT_HIT, 2,
                  near_target(branch_at(packets[i], 0), 42'(i * 64)), 4 + i, "trained before reset");
      push_idle(2);
    end
    wait_fetch_drained();
    tick(12);

    // core reset in mid-traffic, with an APB write issued just before it
    traffic_fetch_percent = 90;
    traffic_update_percent = 60;
    traffic_recycle_permille = 0;
    traffic_far_percent = 20;
    traffic_on = 1;
    fork
      background_traffic();
    join_none
    tick(150);
    push_recycle(9);
    push_recycle(9);
    fork
      apb_write(12'h020, 32'h09);
    join_none
    #15.0;
    @(stepped);
    traffic_on = 0;
    rst_n = 0;
    tick(3);

    // held through the reset: a lookup of set 0, a resolution and a recycle
    fetch_queue.delete();
    fetch_busy = 0;
    push_expect(branch_at(packets[0], 0), 0, 0, EXPECT_MISS, EXPECT_MISS, 0, 0, -1,
                "lookup of a trained set 0 at F0");
    update_queue.delete();
    update_busy = 0;
    push_update(branch_at(packets[1], 2), 0, 0, 16'h0, near_target(branch_at(packets[1], 0), 42'h777),
                2);
    push_recycle(9);

    // during the reset every access fails
    tick(20);
    apb_expect(0, 12'h000, 0, 1, "ID read during core reset");
    apb_expect(1, 12'h004, 1, 1, "CTRL write during core reset");
    apb_expect(0, 12'h00c, 0, 1, "LOOKUPS read during core reset");
    apb_expect(1, 12'h020, 5, 1, "SLOT_SEL write during core reset");

    // an access across the release
    fork
      apb_write(12'h020, 32'h11);
    join_none
    #12.0;
    @(stepped);
    rst_n = 1;
    k = model.now + 1;
    rise_checked = 0;
    while (!model.ready || model.now < k + 4) begin
      tick();
      if (model.now == k + 3 && seen.fetch_ready !== 1'b0) fail("fetch_ready high before edge k+4");
      if (model.now == k + 4) begin
        rise_checked = 1;
        if (seen.fetch_ready !== 1'b1 || seen.upd_ready !== 1'b1)
          fail($sformatf("fetch_ready %b upd_ready %b at edge k+4", seen.fetch_ready,
                         seen.upd_ready));
      end
    end
    if (!rise_checked) fail("edge k+4 not reached");

    // an APB access in the first APB cycle after the core is ready
    fork
      begin
        @(negedge apb_clk);
        apb_expect(0, 12'h008, 0, 0, "STATUS read just after the core reset");
        apb_read(12'h020, forked_data[0]);
      end
    join_none

    first = model.first_ready;
    tick();
    if (last_lookup_edge != first) fail("held lookup not accepted at F0");
    if (last_update_edge != first) fail("held resolution not accepted at F0");
    tick();
    if (last_ack_edge != first) fail($sformatf("held recycle acknowledged at edge %0d, F0 is %0d",
                                               last_ack_edge, first));

    // during the clear nothing old hits, uncleared rows included
    tick(8);
    for (int i = 0; i < 8; i++) begin
      push_expect(branch_at(packets[i], 0), 0, 0, EXPECT_MISS, EXPECT_MISS, 0, 0, -1,
                  "trained packet during the clear");
      push_idle(3);
    end
    wait_edge(first + 258);
    for (int i = 0; i < 8; i++) begin
      push_expect(branch_at(packets[i], 0), 0, 0, EXPECT_MISS, i == 1 ? EXPECT_NONE : EXPECT_MISS,
                  0, 0, -1, "trained packet after the clear");
      push_idle(3);
    end
    wait_quiet();
    push_expect(branch_at(packets[1], 0), 0, 0, EXPECT_NONE, EXPECT_HIT, 2,
                near_target(branch_at(packets[1], 0), 42'h777), 2, "resolution held through reset");
    wait_quiet();

    // APB reset alone in mid-traffic: the core keeps predicting
    apb_write(12'h020, 32'h15);
    traffic_update_percent = 40;
    traffic_on = 1;
    fork
      background_traffic();
    join_none
    for (int i = 0; i < 8; i++) train(branch_at(packets[i], 4 + i), 0, 0,
                                      near_target(branch_at(packets[i], 0), 42'(i * 64)), 2);
    tick(100);
    fork
      apb_write(12'h020, 32'h0a);
    join_none
    #14.0;
    @(negedge apb_clk);
    apb_reset_request = 6;
    @(negedge apb_clk);
    apb_expect_value(12'h004, 0, "CTRL after the APB reset");
    apb_read(12'h020, data);
    if (data !== 32'h15 && data !== 32'h0a) fail($sformatf("SLOT_SEL %08h after the APB reset", data));
    apb_read(12'h00c, data);
    apb_expect_value(12'h000, 32'h4254_4231, "ID after the APB reset");
    tick(200);

    // a one-cycle core reset pulse in mid-traffic
    @(stepped);
    rst_n = 0;
    tick();
    rst_n = 1;
    tick(300);
    traffic_on = 0;
    wait_quiet();
    for (int i = 0; i < 8; i++) begin
      push_lookup(branch_at(packets[i], 0), 0);
      push_idle(2);
    end
  endtask

  // ------------------------------------------------------------------
  // epochs: eight recycles from idle, the seven-bump limit, recycles at a sweep's start and
  // completion, no stale hit after a generation wraps round, and each slot's counts across a
  // sweep

  task automatic test_epoch();
    logic [41:0] packets [6];
    logic [45:0] targets [6];
    logic [31:0] data;
    longint completion;
    int acks;

    start_core();
    for (int i = 0; i < 6; i++) begin
      packets[i] = {random32(), random32()};
      targets[i] = near_target(branch_at(packets[i], 0), {random32(), random32()});
      train(branch_at(packets[i], 3 * i % 16), 3, 16'h0101 * i, targets[i], 2'(1 + i % 2));
      train(branch_at(packets[i], 15), 4, 0, far_target(branch_at(packets[i], 15)), 3);
    end
    wait_updates_done();
    for (int i = 0; i < 6; i++) begin
      push_lookup(branch_at(packets[i], 0), 3, 16'h0101 * i);
      push_lookup(branch_at(packets[i], 0), 4, 0);
      push_idle();
    end
    wait_fetch_drained();
    tick(8);

    // eight recycles of slot 3 in a row from idle; lookups and old resolutions meet the bumps
    acks = acks_seen;
    for (int n = 0; n < 8; n++) push_recycle(3);
    for (int n = 0; n < 40; n++) begin
      int i = n % 6;
      push_lookup(branch_at(packets[i], 0), 3, 16'h0101 * i);
      if (n % 5 == 0) push_update(branch_at(packets[i], 3 * i % 16), 3, 0, 16'h0101 * i,
                                  targets[i], 2);
      tick();
    end
    tick(60);
    if (acks_seen - acks != 7) fail($sformatf("%0d recycles acknowledged before the sweep, expected 7",
                                              acks_seen - acks));
    if (!recycle_busy) fail("the eighth recycle did not wait for the sweep");
    apb_write(12'h020, 3);
    apb_expect_value(12'h024, 32'h0000_0617, "SLOT_INFO of slot 3 after seven bumps");
    apb_read(12'h008, data);
    if (!data[1]) fail("no sweep running after seven bumps");

    // retrain half of the branches in the new generation
    for (int i = 0; i < 3; i++) train(branch_at(packets[i], 3 * i % 16), 3, 16'h0101 * i, targets[i], 1);
    wait_updates_done();
    for (int i = 0; i < 6; i++) begin
      push_expect(branch_at(packets[i], 0), 3, 16'h0101 * i, EXPECT_NONE,
                  i < 3 ? EXPECT_HIT : EXPECT_MISS, 1, targets[i], 3 * i % 16, "slot 3 generation 7");
      push_idle(3);
    end

    // the eighth recycle is acknowledged at the next sweep's start, just after completion
    while (recycle_busy) tick();
    if (model.sweep_started_at != last_ack_edge || model.sweep_completed_at + 1 != last_ack_edge)
      fail($sformatf("eighth recycle at edge %0d, sweep completed at %0d and restarted at %0d",
                     last_ack_edge, model.sweep_completed_at, model.sweep_started_at));
    tick(4);

    // generation 0 is back: its entries were scrubbed and must miss, as must generation 7
    for (int i = 0; i < 6; i++) begin
      push_expect(branch_at(packets[i], 0), 3, 16'h0101 * i, EXPECT_MISS, EXPECT_MISS, 0, 0, -1,
                  "slot 3 after its generation wrapped");
      push_idle(3);
    end
    wait_fetch_drained();

    // a recycle in the completion cycle of the second sweep
    while (!(model.job_active && !model.job_is_update && model.job_row == 255 &&
             model.job_read == model.now)) tick();
    tick(2);
    push_recycle(5);
    tick(3);
    completion = model.sweep_completed_at;
    if (last_ack_edge != completion)
      fail($sformatf("recycle acknowledged at edge %0d, sweep completed at %0d", last_ack_edge,
                     completion));
    tick(4);
    apb_write(12'h020, 5);
    apb_expect_value(12'h024, 32'h0000_0011, "SLOT_INFO of slot 5 after a bump at completion");

    // the sweep that follows clears the counts, and seven more bumps of slot 5 go through
    wait_sweep_idle();
    apb_expect_value(12'h024, 32'h0000_0001, "SLOT_INFO of slot 5 after the next sweep");
    for (int n = 0; n < 7; n++) push_recycle(5);
    for (int i = 0; i < 6; i++) train(branch_at(packets[i], 8), 5, 0, targets[i], 2);
    wait_recycles_done();
    for (int i = 0; i < 6; i++) train(branch_at(packets[i], 9), 5, 0, targets[i], 2);
    wait_updates_done();
    for (int i = 0; i < 6; i++) begin
      push_expect(branch_at(packets[i], 0), 5, 0, EXPECT_NONE, EXPECT_HIT, 2,
                  near_target(branch_at(packets[i], 0), targets[i][41:0]), 9, "slot 5 after 7 more bumps");
      push_idle(2);
    end
    apb_read(12'h024, data);
    wait_sweep_idle();

    // every slot's near and far branches survive a sweep, at generation 0 and then 7, so each
    // copy of the generations is seen with every bit at 0 and at 1; the second far branch
    // shares the first one's indirect set, so it must not take that way as stale
    for (int phase = 0; phase < 2; phase++) begin
      for (int s = 0; s < 32; s++) begin
        logic [41:0] packet = packet_in_set(8'h80 + 8'(s), {random32(), 2'(phase)});
        slot_packets[s] = packet;
        slot_near[s] = near_target(branch_at(packet, 0), 42'(s * 8 + phase));
        slot_far[s] = far_target(branch_at(packet, 0));
        train(branch_at(packet, 4 * (s % 4) + 1), 5'(s), 0, slot_near[s], 1);
        train(branch_at(packet, 4 * ((s + 1) % 4) + 2), 5'(s), 16'(s * 257), slot_far[s], 3);
        train(branch_at(packet, 4 * ((s + 1) % 4) + 3), 5'(s), 16'(s * 257),
              far_target(branch_at(packet, 0)), 3);
      end
      wait_updates_done();
      if (phase == 0) push_recycle(30);
      wait_sweep_idle();
      for (int s = 0; s < 32; s++) begin
        int near_word = 4 * (s % 4) + 1;
        int far_word = 4 * ((s + 1) % 4) + 2;
        bit near_first = near_word < far_word;
        int mode = phase == 0 && s == 30 ? EXPECT_MISS : EXPECT_HIT;
        push_expect(branch_at(slot_packets[s], 0), 5'(s), 16'(s * 257), EXPECT_NONE, mode,
                    near_first ? 2'd1 : 2'd3, near_first ? slot_near[s] : slot_far[s],
                    near_first ? near_word : far_word, "every slot across a sweep");
        push_idle();
        push_expect(branch_at(slot_packets[s], near_first ? far_word : near_word), 5'(s),
                    16'(s * 257), EXPECT_NONE, mode, near_first ? 2'd3 : 2'd1,
                    near_first ? slot_far[s] : slot_near[s], near_first ? far_word : near_word,
                    "every slot across a sweep, second branch");
        push_idle();
      end
      wait_quiet();
      if (phase == 0) begin
        for (int s = 0; s < 32; s++) begin
          repeat (3'(7 - current_gen(s))) push_recycle(s);
        end
        wait_recycles_done();
        for (int s = 0; s < 32; s++)
          if (current_gen(s) != 7) fail($sformatf("slot %0d at generation %0d, not 7", s, current_gen(s)));
      end
    end

    // every slot's count moves from new to old when a sweep starts and clears when it
    // completes: one recycle of each slot from idle starts a sweep, and SLOT_INFO is read
    // while that sweep runs and again after it
    wait_quiet();
    wait_sweep_idle();
    for (int s = 0; s < 32; s++) begin
      logic [2:0] gen;
      push_recycle(s);
      wait_recycles_done();
      gen = current_gen(s);
      apb_write(12'h020, 32'(s));
      apb_expect_value(12'h024, {25'd0, 3'd1, 1'b0, gen},
                       $sformatf("SLOT_INFO of slot %0d in the sweep that its recycle started", s));
      if (!model.sweep_running)
        fail($sformatf("the sweep of slot %0d ended before SLOT_INFO was read", s));
      wait_sweep_idle();
      apb_expect_value(12'h024, {29'd0, gen},
                       $sformatf("SLOT_INFO of slot %0d after the sweep", s));
    end
  endtask

  // ------------------------------------------------------------------
  // update queue full, repeated updates of one branch, several branches in one quarter

  // removal by a resolution of type 0, or by one not taken
  function automatic void remove_branch(logic [45:0] addr, logic [4:0] slot, bit by_type);
    push_update(addr, slot, current_gen(slot), 0, near_target(addr, 0), by_type ? 2'd0 : 2'd2, by_type);
  endfunction

  task automatic test_queue();
    logic [41:0] packets [10];
    logic [41:0] removal_set [4][8];
    logic [45:0] targets [10];
    logic [41:0] quarter;
    bit low_seen;
    int accepted;

    start_core();

    // lookups in every cycle starve maintenance; upd_ready falls and recovers
    for (int n = 0; n < 120; n++) push_lookup({random32(), random32()}, 2);
    for (int n = 0; n < 14; n++) train({random32(), random32()}, 2, 0, random46(), 2);
    low_seen = 0;
    accepted = updates_seen;
    for (int n = 0; n < 110; n++) begin
      tick();
      if (seen.upd_ready === 1'b0) low_seen = 1;
    end
    if (!low_seen) fail("upd_ready never fell with lookups in every cycle");
    if (updates_seen - accepted != 8) fail($sformatf("%0d resolutions accepted while starved, expected 8",
                                                     updates_seen - accepted));
    wait_quiet();
    if (updates_seen - accepted != 14) fail("resolutions not all accepted after the lookups stopped");

    // one branch updated six times holds one way: seven more branches of its set all hit
    for (int i = 0; i < 10; i++) begin
      packets[i] = packet_in_set(8'h5c, 34'((i + 1) << 6));
      targets[i] = near_target(branch_at(packets[i], 0), {random32(), random32()});
    end
    for (int n = 0; n < 6; n++)
      train(branch_at(packets[0], 5), 1, 0, near_target(branch_at(packets[0], 0), 42'(n * 4096 + 12)), 1);
    targets[0] = near_target(branch_at(packets[0], 0), 42'(5 * 4096 + 12));
    for (int i = 1; i < 8; i++) train(branch_at(packets[i], 4 + i % 4), 1, 0, targets[i], 2);
    wait_updates_done();
    for (int i = 0; i < 8; i++) begin
      push_expect(branch_at(packets[i], 4), 1, 0, EXPECT_NONE, EXPECT_HIT, i == 0 ? 1 : 2, targets[i],
                  i == 0 ? 5 : 4 + i % 4, "eight branches of one set");
      push_idle(2);
    end
    wait_fetch_drained();

    // a ninth and tenth branch replace ways 0 and 1 in turn
    train(branch_at(packets[8], 6), 1, 0, targets[8], 2);
    train(branch_at(packets[9], 7), 1, 0, targets[9], 2);
    wait_updates_done();
    tick(4);
    for (int i = 0; i < 10; i++) begin
      push_lookup(branch_at(packets[i], 4), 1);
      push_idle(2);
    end
    wait_fetch_drained();

    // removals of absent branches leave a full set alone, wherever its replacement pointer is
    for (int bank = 0; bank < 4; bank++) begin
      logic [41:0] members [$];
      for (int i = 0; i < 8; i++) begin
        members.push_back(packet_in_set(8'h30 + 8'(bank), 34'((i + 1) << 6)));
        train(branch_at(members[i], 4 * bank + i % 4), 13, 0,
              near_target(branch_at(members[i], 0), 42'(i)), 2);
      end
      wait_updates_done();
      for (int r = 0; r < 8; r++) begin
        logic [41:0] absent = packet_in_set(8'h30 + 8'(bank), 34'((100 + r) << 6));
        logic [41:0] added = packet_in_set(8'h30 + 8'(bank), 34'((200 + r) << 6));
        push_update(branch_at(absent, 4 * bank + r % 4), 13, current_gen(13), 0, 0, 2, 0);
        push_update(branch_at(absent, 4 * bank + (r + 1) % 4), 13, current_gen(13), 0, 0, 0, 1);
        wait_updates_done();
        foreach (members[i]) begin
          push_lookup(branch_at(members[i], 4 * bank), 13);
          push_idle();
        end
        train(branch_at(added, 4 * bank + r % 4), 13, 0, near_target(branch_at(added, 0), 42'(r + 8)), 1);
        members.push_back(added);
        wait_quiet(2);
      end
    end

    // removals of present branches from every way of a full set, in every bank
    for (int bank = 0; bank < 4; bank++) begin
      for (int v = 0; v < 8; v++) begin
        removal_set[bank][v] = packet_in_set(8'h48 + 8'(bank), 34'((v + 1) << 7));
        train(branch_at(removal_set[bank][v], 4 * bank + v % 4), 14, 0,
              near_target(branch_at(removal_set[bank][v], 0), 42'(v + 16)), 2);
      end
      wait_updates_done();
      for (int v = 0; v < 8; v++) begin
        push_lookup(branch_at(removal_set[bank][v], 4 * bank), 14);
        push_idle();
      end
      wait_quiet(2);

      // Each removal clears its way, in L0 too, and a second one finds nothing. The freed way
      // must take the next branch of the set, so the other seven stay.
      for (int v = 0; v < 8; v++) begin
        logic [41:0] added = packet_in_set(8'h48 + 8'(bank), 34'((v + 9) << 7));
        logic [45:0] removed = branch_at(removal_set[bank][v], 4 * bank + v % 4);
        logic [45:0] added_target = near_target(branch_at(added, 0), 42'(v + 32));
        remove_branch(removed, 14, v % 2 == 0);
        wait_updates_done();
        push_expect(removed, 14, 0, EXPECT_MISS, EXPECT_MISS, 0, 0, -1, "removed branch");
        push_idle(2);
        remove_branch(removed, 14, v % 2 == 1);
        wait_updates_done();
        train(branch_at(added, 4 * bank + v % 4), 14, 0, added_target, 1);
        wait_updates_done();
        removal_set[bank][v] = added;
        for (int i = 0; i < 8; i++) begin
          push_lookup(branch_at(removal_set[bank][i], 4 * bank), 14);
          push_idle();
        end
        push_idle(4);
        push_expect(branch_at(added, 4 * bank), 14, 0, EXPECT_HIT, EXPECT_HIT, 1, added_target,
                    4 * bank + v % 4, "branch in a freed way");
        wait_quiet(2);
      end
    end

    // every way emptied by a removal, through a sweep that keeps the rows and one that clears
    // slot 14's stale ways, then filled again
    for (int bank = 0; bank < 4; bank++) begin
      for (int v = 0; v < 8; v++)
        remove_branch(branch_at(removal_set[bank][v], 4 * bank + v % 4), 14, v < 4);
    end
    wait_updates_done();
    for (int cycle = 0; cycle < 2; cycle++) begin
      push_recycle(cycle == 0 ? 15 : 14);
      wait_quiet();
      wait_sweep_idle();
      for (int bank = 0; bank < 4; bank++) begin
        for (int v = 0; v < 8; v++) begin
          push_expect(branch_at(removal_set[bank][v], 4 * bank), 14, 0, EXPECT_MISS, EXPECT_MISS, 0, 0,
                      -1, "removed branch after a sweep");
          push_idle();
        end
      end
      wait_fetch_drained();
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int v = 0; v < 8; v++) begin
        removal_set[bank][v] = packet_in_set(8'h48 + 8'(bank), 34'((v + 17) << 7));
        train(branch_at(removal_set[bank][v], 4 * bank + v % 4), 14, 0,
              near_target(branch_at(removal_set[bank][v], 0), 42'(v + 48)), 2);
      end
      wait_updates_done();
      for (int v = 0; v < 8; v++) begin
        push_expect(branch_at(removal_set[bank][v], 4 * bank), 14, 0, EXPECT_NONE, EXPECT_HIT, 2,
                    near_target(branch_at(removal_set[bank][v], 0), 42'(v + 48)), 4 * bank + v % 4,
                    "set filled again after removals");
        push_idle();
      end
      wait_quiet(2);
    end

    // several branches in one quarter, from the main table and then from L0
    quarter = {random32(), random32()};
    train(branch_at(quarter, 9), 6, 0, near_target(branch_at(quarter, 0), 42'h900), 1);
    train(branch_at(quarter, 11), 6, 0, near_target(branch_at(quarter, 0), 42'hb00), 2);
    train(branch_at(quarter, 2), 6, 0, near_target(branch_at(quarter, 0), 42'h200), 1);
    wait_updates_done();
    for (int pass = 0; pass < 2; pass++) begin
      int early_mode = pass == 0 ? EXPECT_NONE : EXPECT_HIT;
      push_expect(branch_at(quarter, 0), 6, 0, EXPECT_NONE, EXPECT_HIT, 1,
                  near_target(branch_at(quarter, 0), 42'h200), 2, "quarter 0 first");
      push_idle(2);
      push_expect(branch_at(quarter, 3), 6, 0, early_mode, EXPECT_HIT, 1,
                  near_target(branch_at(quarter, 0), 42'h900), 9, "word 9 before word 11");
      push_idle(2);
      push_expect(branch_at(quarter, 10), 6, 0, early_mode, EXPECT_HIT, 2,
                  near_target(branch_at(quarter, 0), 42'hb00), 11, "word 11 after offset 10");
      push_idle(2);
      push_expect(branch_at(quarter, 12), 6, 0, EXPECT_MISS, EXPECT_MISS, 0, 0, -1, "past every branch");
      push_idle(4);
    end
    wait_fetch_drained();

    // L0 hits at positions 0 and 2 of one quarter, with the offset past position 0
    for (int bank = 0; bank < 4; bank++) begin
      logic [41:0] pair = {random32(), random32()};
      logic [45:0] second = near_target(branch_at(pair, 0), {random32(), random32()});
      train(branch_at(pair, 4 * bank), 6, 0, near_target(branch_at(pair, 0), {random32(), random32()}), 2);
      train(branch_at(pair, 4 * bank + 2), 6, 0, second, 1);
      wait_updates_done();
      push_lookup(branch_at(pair, 4 * bank), 6);
      push_idle(2);
      push_lookup(branch_at(pair, 4 * bank + 1), 6);
      push_idle(6);
      push_expect(branch_at(pair, 4 * bank + 1), 6, 0, EXPECT_HIT, EXPECT_HIT, 1, second, 4 * bank + 2,
                  "L0 hit after a masked one");
      push_idle(2);
    end
    wait_fetch_drained();

    // L0 holds word 15 only; word 13 is added to main, and the merge picks it over L0
    train(branch_at(quarter, 15), 6, 0, near_target(branch_at(quarter, 0), 42'hf00), 2);
    wait_updates_done();
    push_lookup(branch_at(quarter, 14), 6);
    push_idle(6);
    wait_fetch_drained();
    train(branch_at(quarter, 13), 6, 0, near_target(branch_at(quarter, 0), 42'hd00), 1);
    wait_updates_done();
    for (int pass = 0; pass < 2; pass++) begin
      fetch_item_t item = lookup_item(branch_at(quarter, 12), 6, 0, "main before L0 in one quarter");
      item.early_mode = EXPECT_HIT;
      item.early_type = pass == 0 ? 2 : 1;
      item.early_target = near_target(branch_at(quarter, 0), pass == 0 ? 42'hf00 : 42'hd00);
      item.final_mode = EXPECT_HIT;
      item.final_type = 1;
      item.final_target = near_target(branch_at(quarter, 0), 42'hd00);
      push_fetch(item);
      push_idle(6);
    end
  endtask

  // ------------------------------------------------------------------
  // registers

  task automatic test_apb();
    logic [41:0] packets [8];
    logic [45:0] targets [8];
    logic [31:0] data;
    logic [11:0] unmapped [8] = '{12'h028, 12'h02c, 12'h030, 12'h040, 12'h100, 12'h7fc, 12'h800,
                                  12'hffc};
    int lookups_mark;

    start_core(0);
    apb_read(12'h008, data);
    if (data[0]) fail("CLEAR_DONE set during the clear");
    wait_edge(model.first_ready + 260);
    apb_read(12'h008, data);
    if (!data[0]) fail("CLEAR_DONE not set after the clear");

    // ID, with paddr[1:0] ignored
    for (int a = 0; a < 4; a++) apb_expect_value(12'(a), 32'h4254_4231, "ID");

    // read-only registers refuse writes
    apb_expect(1, 12'h000, 32'hffff_ffff, 1, "ID write");
    apb_expect(1, 12'h008, 32'hffff_ffff, 1, "STATUS write");
    apb_expect(1, 12'h024, 32'hffff_ffff, 1, "SLOT_INFO write");
    apb_expect_value(12'h000, 32'h4254_4231, "ID after a write");

    // CTRL and its strobe
    apb_expect_value(12'h004, 0, "CTRL after reset");
    apb_expect(1, 12'h004, 32'hffff_ffff, 0, "CTRL write");
    apb_expect_value(12'h004, 1, "CTRL reads bit 0 only");
    apb_expect(1, 12'h004, 32'h0, 0, "CTRL write without strobes", 4'h0);
    apb_expect_value(12'h004, 1, "CTRL kept without strobe 0");
    apb_expect(1, 12'h005, 32'h0, 0, "CTRL write with strobes 3 to 1", 4'he);
    apb_expect_value(12'h004, 1, "CTRL kept without strobe 0");
    apb_expect(1, 12'h006, 32'hffff_fffe, 0, "CTRL write with strobe 0", 4'h1);
    apb_expect_value(12'h007, 0, "CTRL cleared");

    // SLOT_SEL and its strobe
    apb_expect(1, 12'h020, 32'hffff_ffff, 0, "SLOT_SEL write");
    apb_expect_value(12'h020, 32'h1f, "SLOT_SEL reads bits 4 to 0");
    apb_expect(1, 12'h020, 32'h3, 0, "SLOT_SEL write without strobe 0", 4'he);
    apb_expect_value(12'h020, 32'h1f, "SLOT_SEL kept");
    apb_expect(1, 12'h022, 32'hffff_ff23, 0, "SLOT_SEL write with strobe 0", 4'h1);
    apb_expect_value(12'h020, 32'h3, "SLOT_SEL written");

    // unmapped offsets
    foreach (unmapped[i]) begin
      apb_expect(0, unmapped[i], 0, 1, $sformatf("read of unmapped %03h", unmapped[i]));
      apb_expect(1, unmapped[i], random32(), 1, $sformatf("write of unmapped %03h", unmapped[i]));
    end

    // traffic for the counters
    for (int i = 0; i < 8; i++) begin
      packets[i] = {random32(), random32()};
      targets[i] = i % 3 == 2 ? far_target(branch_at(packets[i], i)) :
                   near_target(branch_at(packets[i], 0), {random32(), random32()});
      train(branch_at(packets[i], i), 3, 16'h3300 + 16'(i), targets[i], i % 3 == 2 ? 2'd3 : 2'd2);
    end
    push_update(branch_at(packets[0], 1), 3, 5, 0, targets[0], 2);
    push_update(branch_at(packets[1], 1), 3, 6, 0, targets[1], 2);
    push_recycle(12);
    push_recycle(12);
    push_recycle(13);
    wait_updates_done();
    lookups_mark = lookups_seen;
    for (int n = 0; n < 40; n++) push_lookup(branch_at(packets[n % 8], 0), 3, 16'h3300 + 16'(n % 8));
    wait_quiet(20);
    apb_expect_value(12'h00c, 32'(lookups_seen), "LOOKUPS");
    for (int r = REG_FINAL_HITS; r <= REG_RECYCLES; r++) apb_read(12'(4 * r), data);
    apb_expect_value(12'h01c, 32'(acks_seen), "RECYCLES");
    apb_expect_value(12'h018, 2, "DROPPED");

    // any write clears a counter, whatever its data and strobes
    for (int r = REG_LOOKUPS; r <= REG_RECYCLES; r++) begin
      apb_expect(1, 12'(4 * r), random32(), 0, "counter clear", 4'(r % 2 == 0 ? 0 : r));
      apb_expect_value(12'(4 * r), 0, "counter after a write");
    end
    lookups_mark = lookups_seen;
    for (int n = 0; n < 24; n++) push_lookup(branch_at(packets[n % 8], 0), 3, 16'h3300 + 16'(n % 8));
    push_recycle(14);
    train(branch_at(packets[2], 3), 3, 0, targets[2], 1);
    wait_quiet(20);
    apb_expect_value(12'h00c, 32'(lookups_seen - lookups_mark), "LOOKUPS counted from 0");
    for (int r = REG_FINAL_HITS; r <= REG_RECYCLES; r++) apb_read(12'(4 * r), data);

    // SLOT_INFO of several slots
    for (int s = 11; s < 16; s++) begin
      apb_write(12'h020, s);
      apb_read(12'h024, data);
    end

    // PRED_OFF forces misses while the tables keep working, fills included
    apb_write(12'h004, 1);
    for (int n = 0; n < 8; n++)
      push_expect(branch_at(packets[n], 0), 3, 16'h3300 + 16'(n), EXPECT_MISS, EXPECT_MISS, 0, 0,
                  -1, "PRED_OFF");
    packets[0] = {random32(), random32()};
    train(branch_at(packets[0], 6), 3, 0, near_target(branch_at(packets[0], 0), 42'h60), 2);
    wait_updates_done();
    push_expect(branch_at(packets[0], 0), 3, 0, EXPECT_MISS, EXPECT_MISS, 0, 0, -1, "PRED_OFF fill");
    wait_quiet(8);
    apb_read(12'h010, data);
    apb_write(12'h004, 0);
    push_expect(branch_at(packets[0], 0), 3, 0, EXPECT_HIT, EXPECT_HIT, 2,
                near_target(branch_at(packets[0], 0), 42'h60), 6, "filled during PRED_OFF");
    wait_quiet(8);

    // accesses back to back
    fork
      apb_read(12'h00c, forked_data[0]);
      apb_read(12'h010, forked_data[1]);
      apb_read(12'h014, forked_data[2]);
      apb_read(12'h018, forked_data[3]);
      apb_read(12'h01c, forked_data[0]);
      apb_read(12'h008, forked_data[1]);
    join
  endtask

  // ------------------------------------------------------------------
  // review findings R3, R6 and R7

  // Fill the L0 of one bank with new branches one at a time. Before each fill the entry that the
  // model replaces next is looked up, from its own slot and from another, so that an extra,
  // missing or corrupted entry in the design shows as a different hit. Positions move by one
  // at each turn round the L0, and packets, targets and types are random, so every entry sees
  // every position and both values of each bit.
  task automatic l0_occupancy_probe(int bank, logic [4:0] slot, int count);
    for (int base = 0; base < count; base += 8) begin
      logic [41:0] packets [8];
      for (int i = 0; i < 8; i++) begin
        int n = base + i;
        packets[i] = {random32(), random32()};
        train(branch_at(packets[i], 4 * bank + (n + n / L0_ENTRIES) % 4), slot, 0,
              near_target(branch_at(packets[i], 0), {random32(), random32()}), 2'(1 + below(2)));
      end
      wait_updates_done();
      for (int i = 0; i < 8; i++) begin
        l0_entry_t victim = model.l0[bank * L0_ENTRIES + model.l0_rr[bank]];
        logic [45:0] victim_addr = {victim.packet, 2'(bank), victim.pos};
        if (victim.valid) begin
          push_lookup(victim_addr, victim.slot);
          push_lookup(victim_addr, victim.slot ^ 5'd1);
        end
        push_lookup(branch_at(packets[i], 4 * bank), slot);

        // The victim is searched again in the cycle whose closing edge writes the fill, and must
        // still give its old content. An entry whose data flops took the write on the wrong
        // clock edge would already give the new branch's.
        push_idle(1);
        if (victim.valid) begin
          fetch_item_t item = lookup_item(victim_addr, victim.slot, 0, "entry replaced in this cycle");
          if (victim.slot == slot && victim.gen == current_gen(slot) && victim.kind != 3) begin
            item.early_mode = EXPECT_HIT;
            item.early_type = victim.kind;
            item.early_target = victim.target;
            item.word = 4 * bank + victim.pos;
          end
          push_fetch(item);
        end
        push_idle(3);
        wait_fetch_drained();

        // the fill lands four edges after the lookup, so the next victim is read after it
        tick(2);
      end
    end

    // last, every entry once more
    for (int i = 0; i < L0_ENTRIES; i++) begin
      l0_entry_t entry = model.l0[bank * L0_ENTRIES + i];
      if (entry.valid) push_lookup({entry.packet, 2'(bank), entry.pos}, entry.slot);
    end
    wait_fetch_drained();
  endtask

  task automatic test_review();
    logic [41:0] packet;
    logic [41:0] packets [8];
    logic [45:0] target;
    logic [45:0] branch;
    logic [31:0] dropped_before;
    logic [31:0] data;
    logic [15:0] hist;

    start_core();

    // R3: resolutions of slot 7 accepted the cycle before slot_ack, and 1, 2 and 10 cycles after
    packet = {random32(), random32()};
    branch = branch_at(packet, 6);
    target = near_target(branch, 42'h1234);
    train(branch, 7, 0, target, 2);
    wait_updates_done();
    push_expect(branch_at(packet, 0), 7, 0, EXPECT_MISS, EXPECT_HIT, 2, target, 6, "R3 before");
    push_idle(6);
    push_expect(branch_at(packet, 0), 7, 0, EXPECT_HIT, EXPECT_HIT, 2, target, 6, "R3 from L0");
    wait_quiet();
    apb_read(12'h018, dropped_before);

    push_recycle(7);
    push_update(branch, 7, 0, 0, target, 2);
    while (seen.slot_ack !== 1'b1) tick();
    push_update(branch, 7, 0, 0, target, 1);
    tick();
    push_update(branch, 7, 0, 0, target, 1);
    tick(8);
    push_update(branch, 7, 0, 0, target, 1);
    wait_quiet();
    apb_expect_value(12'h018, dropped_before + 4, "R3 resolutions dropped");
    push_expect(branch_at(packet, 0), 7, 0, EXPECT_MISS, EXPECT_MISS, 0, 0, -1, "R3 after the recycle");
    wait_quiet();

    // R3 with the queue starved: resolutions wait across the bump and are dropped at issue
    train(branch, 7, 0, target, 2);
    wait_updates_done();
    for (int n = 0; n < 40; n++) push_lookup(branch_at(packet, 0), 7);
    tick(2);
    for (int n = 0; n < 3; n++) train(branch, 7, 0, near_target(branch, 42'(n)), 1);
    tick(6);
    push_recycle(7);
    wait_quiet();
    push_expect(branch_at(packet, 0), 7, 0, EXPECT_MISS, EXPECT_MISS, 0, 0, -1, "R3 starved");

    // R3: a resolution written just before the bump is stale at once
    wait_sweep_idle();
    train(branch, 7, 0, target, 2);
    tick(2);
    push_recycle(7);
    wait_quiet();
    push_expect(branch_at(packet, 0), 7, 0, EXPECT_MISS, EXPECT_MISS, 0, 0, -1, "R3 written stale");
    wait_quiet();

    // R6 rule 3: the lookup's slot bumped one and two edges after it, in every bank
    for (int trial = 0; trial < 8; trial++) begin
      int delay = 1 + trial % 2;
      int word = 4 * (trial / 2) + 1;
      packet = {random32(), random32()};
      branch = branch_at(packet, word);
      train(branch, 8, 0, near_target(branch, 42'h55), 2);
      wait_quiet();
      push_lookup(branch_at(packet, 0), 8);
      if (delay == 2) tick();
      push_recycle(8);
      wait_quiet();
      train(branch, 8, 0, near_target(branch, 42'h66), 2);
      wait_quiet();
      push_expect(branch_at(packet, 0), 8, 0, EXPECT_MISS, EXPECT_HIT, 2, near_target(branch, 42'h66),
                  word, "R6 rule 3");
      push_idle(6);
      push_expect(branch_at(packet, 0), 8, 0, EXPECT_HIT, EXPECT_HIT, 2, near_target(branch, 42'h66),
                  word, "R6 rule 3 refill");
      wait_quiet();
    end

    // R6 rule 4: lookups of one packet in consecutive cycles, two and three apart, in every bank
    for (int trial = 0; trial < 12; trial++) begin
      int gap = trial % 3;
      packet = {random32(), random32()};
      branch = branch_at(packet, 4 * (trial / 3) + 1);
      train(branch, 8, 0, near_target(branch, 42'h99), 1);
      wait_quiet();
      for (int n = 0; n < 4; n++) begin
        push_lookup(branch_at(packet, 0), 8);
        if (gap > 0) push_idle(gap);
      end
      wait_quiet();
    end

    // R6 rules 1 and 2: lookups around an update's read and write
    wait_sweep_idle();
    for (int trial = 0; trial < 36; trial++) begin
      logic [45:0] old_target;
      logic [45:0] new_target;
      longint first;
      int shift = trial % 9 - 4;
      int word = 4 * (trial / 9) + 1;
      if (shift == 0) continue;
      packet = {random32(), random32()};
      branch = branch_at(packet, word);
      old_target = near_target(branch, 42'h0d0d);
      new_target = near_target(branch, 42'h0e0e);
      train(branch, 8, 0, old_target, 2);
      wait_quiet();
      // accepted at first+6 and read in the free slot r = first+7; lookup of B at r+shift
      first = model.now;
      push_idle(2);
      push_update(branch, 8, current_gen(8), 0, new_target, 2, 1, first + 5);
      for (int n = -4; n <= 5; n++) begin
        if (n == shift) push_lookup(branch_at(packet, 0), 8);
        else push_idle();
      end
      wait_quiet();
      for (int n = 0; n < 2; n++) begin
        fetch_item_t item = lookup_item(branch_at(packet, 0), 8, 0, "R6 rules 1 and 2");
        item.early_mode = EXPECT_NOT_TARGET;
        item.early_target = old_target;
        item.final_mode = EXPECT_HIT;
        item.final_type = 2;
        item.final_target = new_target;
        item.word = word;
        push_fetch(item);
        push_idle(5);
      end
      wait_quiet();
    end

    // An update read of a branch that L0 holds at position 0, in every bank, with lookups of
    // another packet in the slots around the read. The read's L0 search finds the entry while
    // no lookup is searched, and its data must not reach a prediction.
    for (int bank = 0; bank < 4; bank++) begin
      logic [41:0] other = {random32(), random32()};
      longint first;
      packet = {random32(), random32()};
      branch = branch_at(packet, 4 * bank);
      target = near_target(branch, {random32(), random32()} | 42'h80_0000);
      train(branch, 8, 0, target, 2);
      wait_quiet();
      push_lookup(branch_at(packet, 0), 8);
      push_idle(6);
      push_expect(branch_at(packet, 0), 8, 0, EXPECT_HIT, EXPECT_HIT, 2, target, 4 * bank,
                  "position 0 from L0");
      wait_quiet();
      first = model.now;
      push_idle(2);
      push_update(branch, 8, current_gen(8), 0, target, 2, 1, first + 5);
      for (int n = -4; n <= 5; n++) begin
        if (n == 0) push_idle();
        else push_lookup(branch_at(other, 0), 8);
      end
      wait_quiet();
    end

    // R7: an indirect branch and a far direct branch, early and final
    packet = {random32(), random32()};
    hist = 16'hc3a5;
    branch = branch_at(packet, 6);
    target = far_target(branch);
    train(branch, 10, hist, target, 3);
    train(branch_at(packet, 10), 10, 0, near_target(branch, 42'h0a0a), 2);
    wait_updates_done();
    push_expect(branch_at(packet, 0), 10, hist, EXPECT_MISS, EXPECT_HIT, 3, target, 6, "R7 indirect");
    push_idle(6);
    push_expect(branch_at(packet, 0), 10, hist, EXPECT_HIT, EXPECT_HIT, 3, target, 6, "R7 indirect from L0");
    push_idle(2);
    push_expect(branch_at(packet, 0), 10, hist ^ 16'h0011, EXPECT_MISS, EXPECT_MISS, 0, 0, -1,
                "R7 indirect without its history");
    push_idle(2);
    push_expect(branch_at(packet, 7), 10, hist ^ 16'h0011, EXPECT_NONE, EXPECT_HIT, 2,
                near_target(branch, 42'h0a0a), 10, "R7 after the indirect branch");
    wait_quiet();

    // an indirect entry at a later word does not serve the chosen branch
    target = far_target(branch_at(packet, 8));
    train(branch_at(packet, 8), 10, 16'h0800, target, 3);
    wait_updates_done();
    push_expect(branch_at(packet, 0), 10, 16'h0800, EXPECT_MISS, EXPECT_MISS, 0, 0, -1,
                "R7 indirect entry of a later word");
    push_idle(4);
    push_expect(branch_at(packet, 7), 10, 16'h0800, EXPECT_NONE, EXPECT_HIT, 3, target, 8,
                "R7 indirect of the later word");
    wait_quiet();

    // far direct branch
    packet = {random32(), random32()};
    branch = branch_at(packet, 1);
    target = far_target(branch);
    train(branch, 10, 16'h7777, target, 2);
    wait_updates_done();
    push_expect(branch_at(packet, 0), 10, 16'h7777, EXPECT_MISS, EXPECT_HIT, 2, target, 1, "R7 far");
    push_idle(6);
    push_expect(branch_at(packet, 0), 10, 16'h7777, EXPECT_HIT, EXPECT_HIT, 2, target, 1,
                "R7 far from L0");
    wait_quiet();

    // five far branches in one indirect set replace its ways in turn
    for (int i = 0; i < 5; i++) begin
      packets[i] = {random32(), 8'h40};
      train(branch_at(packets[i], 2), 10, 16'h0022, far_target(branch_at(packets[i], 2)), 3);
    end
    wait_updates_done();
    for (int i = 0; i < 5; i++) begin
      push_lookup(branch_at(packets[i], 0), 10, 16'h0022);
      push_idle(3);
    end
    wait_quiet();

    // every L0 filled four times over, probing the next entry to be replaced
    for (int bank = 0; bank < 4; bank++) l0_occupancy_probe(bank, 11, 4 * L0_ENTRIES);
  endtask

  // ------------------------------------------------------------------
  // an L0 fill between an update's L0 search and its write

  task automatic test_fill_race();
    logic [41:0] packet;
    logic [41:0] other;
    logic [45:0] branch;
    logic [45:0] old_target;
    logic [45:0] new_target;
    logic [45:0] other_target;
    longint read_slot;

    start_core();

    // B is in main and not in L0; its update reads, then lookups take every slot
    packet = {random32(), random32()};
    branch = branch_at(packet, 6);
    old_target = near_target(branch, 42'h0006_0000);
    new_target = near_target(branch, 42'h0006_1111);
    train(branch, 2, 0, old_target, 2);
    wait_quiet();
    train(branch, 2, 0, new_target, 2);
    while (!(model.job_active && model.job_is_update && model.job_read == model.now)) tick();
    read_slot = model.now;
    for (int n = 0; n < 16; n++) begin
      if (n % 3 == 0) begin
        fetch_item_t item = lookup_item(branch_at(packet, 4), 2, 0, "B while its write waits");
        item.final_mode = EXPECT_HIT;
        item.final_type = 2;
        item.final_target = old_target;
        item.word = 6;
        push_fetch(item);
      end else begin
        push_lookup(branch_at({random32(), random32()}, 0), 2);
      end
    end
    push_idle(1);
    wait_fetch_drained();
    tick(4);
    if (model.job_active) fail("update write still waiting after the lookups stopped");
    for (int n = 0; n < 3; n++) begin
      fetch_item_t item = lookup_item(branch_at(packet, 0), 2, 0, "B after its write");
      item.early_mode = n == 0 ? EXPECT_MISS : EXPECT_NOT_TARGET;
      item.early_target = old_target;
      item.final_mode = EXPECT_HIT;
      item.final_type = 2;
      item.final_target = new_target;
      item.word = 6;
      push_fetch(item);
      push_idle(5);
    end
    wait_quiet();
    push_expect(branch_at(packet, 0), 2, 0, EXPECT_HIT, EXPECT_HIT, 2, new_target, 6, "B refilled");
    wait_quiet();

    // variant: B's L0 entry is freed by a recycle between the search and the write, and a
    // lookup of C in the same bank would take it
    packet = {random32(), random32()};
    other = {random32(), random32()};
    branch = branch_at(packet, 5);
    old_target = near_target(branch, 42'h0005_0000);
    new_target = near_target(branch, 42'h0005_2222);
    other_target = near_target(branch_at(other, 0), 42'h000c_3333);
    train(branch, 4, 0, old_target, 2);
    train(branch_at(other, 7), 6, 0, other_target, 1);
    wait_quiet();
    push_expect(branch_at(packet, 0), 4, 0, EXPECT_MISS, EXPECT_HIT, 2, old_target, 5, "B into L0");
    wait_quiet();
    push_update(branch, 4, current_gen(4), 0, new_target, 2);
    while (!(model.job_active && model.job_is_update && model.job_read == model.now)) tick();
    push_recycle(4);
    for (int n = 0; n < 12; n++) push_lookup(branch_at(other, 4), 6);
    push_idle(1);
    wait_quiet();
    for (int n = 0; n < 3; n++) begin
      push_expect(branch_at(other, 4), 6, 0, n == 0 ? EXPECT_MISS : EXPECT_HIT, EXPECT_HIT, 1,
                  other_target, 7, "C after B's write");
      push_idle(5);
    end
    wait_quiet();

    // variant: L0 full, its replacement pointer on B's entry
    l0_occupancy_probe(1, 12, L0_ENTRIES);
    wait_quiet();
    begin
      l0_entry_t victim = model.l0[1 * L0_ENTRIES + model.l0_rr[1]];
      logic [45:0] victim_branch = {victim.packet, 2'd1, victim.pos};
      new_target = near_target(victim_branch, 42'h0bad_0001);
      other = {random32(), random32()};
      other_target = near_target(branch_at(other, 0), 42'h0004_4444);
      train(branch_at(other, 5), 12, 0, other_target, 2);
      wait_quiet();
      push_update(victim_branch, victim.slot, victim.gen, 0, new_target, 2);
      while (!(model.job_active && model.job_is_update && model.job_read == model.now)) tick();
      for (int n = 0; n < 10; n++) push_lookup(branch_at(other, 4), 12);
      push_idle(1);
      wait_quiet();
      push_expect({victim.packet, 4'd0}, victim.slot, 0, EXPECT_HIT, EXPECT_HIT, 2, new_target,
                  4 + victim.pos, "rewritten entry kept");
      push_idle(6);
      push_expect(branch_at(other, 4), 12, 0, EXPECT_MISS, EXPECT_HIT, 2, other_target, 5,
                  "C fills after the write");
      push_idle(6);
      push_lookup({victim.packet, 4'd0}, victim.slot);
      wait_quiet();
    end
  endtask

  // ------------------------------------------------------------------
  // updates and scrub both waiting

  task automatic test_scrub_loop();
    logic [41:0] packets [16];
    logic [45:0] targets [16];
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] dropped_before;
    logic [31:0] data;
    int acks;

    start_core();
    for (int i = 0; i < 16; i++) begin
      packets[i] = {random32(), random32()};
      targets[i] = near_target(branch_at(packets[i], 0), {random32(), random32()});
      train(branch_at(packets[i], 2 + i % 10), 1, 0, targets[i], 2);
    end
    wait_quiet();

    // a loop with two idle cycles per taken branch and one resolution per iteration, while
    // slot 9 is recycled nine times
    acks = acks_seen;
    for (int n = 0; n < 9; n++) push_recycle(9);
    for (int n = 0; n < 1700; n++) begin
      int i = n % 16;
      push_lookup(branch_at(packets[i], 0), 1);
      push_idle(2);
      if (update_queue.size() < 8) train(branch_at(packets[i], 2 + i % 10), 1, 0, targets[i], 2);
      if (n == 200) fork apb_read(12'h008, forked_data[1]); join_none
      if (n == 300) fork apb_read(12'h008, forked_data[2]); join_none
      tick(3);
    end
    status_before = forked_data[1];
    status_after = forked_data[2];
    if (status_after[23:16] == status_before[23:16])
      fail($sformatf("sweep did not advance: next row %0d and %0d", status_before[23:16],
                     status_after[23:16]));
    if (acks_seen - acks != 9) fail($sformatf("%0d of 9 recycles completed during the loop",
                                              acks_seen - acks));
    wait_quiet();
    wait_sweep_idle();

    // a queued resolution of generation g meets seven bumps and a sweep, and is dropped
    apb_read(12'h018, dropped_before);
    for (int n = 0; n < 60; n++) push_lookup(branch_at(packets[n % 16], 0), 1);
    tick(2);
    push_update(branch_at(packets[0], 2), 9, current_gen(9), 0, targets[0], 2);
    tick(2);
    for (int n = 0; n < 7; n++) push_recycle(9);
    wait_fetch_drained();
    for (int n = 0; n < 30; n++) begin
      push_lookup(branch_at(packets[n % 16], 0), 1);
      push_idle(2);
      tick(3);
    end
    wait_quiet();
    wait_sweep_idle();
    push_update(branch_at(packets[1], 3), 9, current_gen(9) + 3'd1, 0, targets[1], 2);
    wait_quiet();
    apb_expect_value(12'h018, dropped_before + 2, "resolutions of generation g dropped");
    push_expect(branch_at(packets[0], 0), 9, 0, EXPECT_MISS, EXPECT_MISS, 0, 0, -1,
                "slot 9 after the dropped resolution");
    apb_write(12'h020, 9);
    apb_read(12'h024, data);

    // the recycle-wrap cases, from a quiet block with no sweep running
    wait_quiet();
    wait_sweep_idle();
    recycle_wrap_cases();
  endtask

  // ------------------------------------------------------------------
  // a conditional branch whose target differs from its address above bit 41

  task automatic test_far_branch();
    logic [45:0] branch = 46'h3ff_ffff_fff8;
    logic [45:0] target = 46'h400_0000_0010;
    logic [45:0] near_branch = 46'h3ff_ffff_fffc;
    logic [45:0] near_goal = 46'h3ff_ffff_0000;
    logic [15:0] hist = 16'h5a3c;
    logic [45:0] top_branch = 46'h3fff_ffff_ffff;
    logic [45:0] top_target = 46'h0000_0000_1234;
    logic [45:0] back_branch = 46'h1000_0000_0041;
    logic [45:0] back_target = 46'h0fff_ffff_fff0;

    start_core();
    train(branch, 2, hist, target, 1);
    wait_updates_done();
    push_expect(branch, 2, hist, EXPECT_MISS, EXPECT_HIT, 1, target, 8, "far conditional, main");
    push_idle(6);
    push_expect(branch, 2, hist, EXPECT_HIT, EXPECT_HIT, 1, target, 8, "far conditional, L0");
    push_idle(2);
    push_expect({branch[45:4], 4'd0}, 2, hist, EXPECT_HIT, EXPECT_HIT, 1, target, 8,
                "far conditional from offset 0");
    push_idle(2);
    push_expect(branch, 2, hist ^ 16'h0100, EXPECT_MISS, EXPECT_MISS, 0, 0, -1,
                "far conditional with another history");
    wait_quiet();

    // a near branch after it in the packet
    train(near_branch, 2, hist, near_goal, 1);
    wait_updates_done();
    push_expect({branch[45:4], 4'd9}, 2, hist, EXPECT_NONE, EXPECT_HIT, 1, near_goal, 12,
                "near conditional after the far one");
    push_idle(6);
    push_expect({branch[45:4], 4'd9}, 2, hist, EXPECT_HIT, EXPECT_HIT, 1, near_goal, 12,
                "near conditional from L0");
    push_idle(2);
    push_expect({branch[45:4], 4'd0}, 2, hist ^ 16'h0001, EXPECT_MISS, EXPECT_MISS, 0, 0, -1,
                "far branch without its indirect entry hides the next one");
    wait_quiet();

    // the last word of the address space, and a far branch backwards
    train(top_branch, 2, 0, top_target, 2);
    train(back_branch, 2, 16'h0f0f, back_target, 1);
    wait_updates_done();
    for (int pass = 0; pass < 2; pass++) begin
      push_expect(top_branch, 2, 0, pass == 0 ? EXPECT_MISS : EXPECT_HIT, EXPECT_HIT, 2, top_target,
                  15, "far branch at the last word");
      push_idle(6);
      push_expect({back_branch[45:4], 4'd0}, 2, 16'h0f0f, pass == 0 ? EXPECT_MISS : EXPECT_HIT,
                  EXPECT_HIT, 1, back_target, 1, "far branch backwards");
      push_idle(6);
    end
    wait_quiet();

    // the far branch becomes near, then is removed
    train(branch, 2, hist, 46'h3ff_0000_0000, 1);
    wait_updates_done();
    tick(4);
    push_expect(branch, 2, hist, EXPECT_HIT, EXPECT_HIT, 1, 46'h3ff_0000_0000, 8, "far branch made near");
    push_idle(2);
    push_expect(branch, 2, hist ^ 16'h0100, EXPECT_HIT, EXPECT_HIT, 1, 46'h3ff_0000_0000, 8,
                "near branch needs no history");
    wait_quiet();
    train(branch, 2, hist, target, 1);
    wait_updates_done();
    tick(4);
    push_expect(branch, 2, hist, EXPECT_HIT, EXPECT_HIT, 1, target, 8, "far again, rewritten in L0");
    wait_quiet();
    train(branch, 2, hist, target, 1, 0);
    wait_updates_done();
    tick(4);
    push_expect(branch, 2, hist, EXPECT_HIT, EXPECT_HIT, 1, near_goal, 12,
                "far branch removed, the next one found");
    push_idle(2);
    push_expect({branch[45:4], 4'd0}, 2, hist, EXPECT_HIT, EXPECT_HIT, 1, near_goal, 12,
                "near branch once the far one is gone");
    wait_quiet();
  endtask

  // ------------------------------------------------------------------
  // resolutions held across eight recycles in all, by the branch unit and in the block

  bit          stream_on;
  logic [41:0] wrap_packet [32];
  logic [15:0] wrap_hist [32];
  int          wrap_word [32];
  logic [45:0] wrap_target [32];
  logic [2:0]  wrap_gen [32];
  logic [31:0] updates_mark;
  logic [31:0] dropped_mark;

  // a lookup at every edge from slot 2, so that no slot is free
  task automatic lookup_stream();
    while (stream_on) begin
      push_lookup(branch_at({random32(), random32()}, 0), 2);
      tick();
    end
  endtask

  task automatic start_stream();
    stream_on = 1;
    fork
      lookup_stream();
    join_none
    tick(4);
  endtask

  task automatic stop_stream();
    stream_on = 0;
    wait_fetch_drained();
  endtask

  // a lookup of the slot's packet alone, and the generation of its final prediction
  task automatic lookup_generation(int slot, output logic [2:0] gen);
    push_lookup(branch_at(wrap_packet[slot], 0), 5'(slot), wrap_hist[slot]);
    wait_fetch_drained();
    wait_edge(last_lookup_edge + 5);
    if (seen.final_valid !== 1'b1) fail($sformatf("no final prediction for slot %0d", slot));
    gen = seen.final_gen;
  endtask

  function automatic void resolve_wrap(int slot, logic [2:0] gen, longint not_before = 0);
    push_update(branch_at(wrap_packet[slot], wrap_word[slot]), 5'(slot), gen, wrap_hist[slot],
                wrap_target[slot], 2, 1, not_before);
  endfunction

  task automatic wait_accepted();
    for (int n = 0; n < 40 && (update_busy || update_queue.size() > 0); n++) tick();
    if (update_busy) fail("resolution not accepted");
  endtask

  task automatic expect_wrap_miss(int slot, string label);
    push_expect(branch_at(wrap_packet[slot], 0), 5'(slot), wrap_hist[slot], EXPECT_MISS,
                EXPECT_MISS, 0, 0, -1, label);
    wait_quiet();
  endtask

  task automatic expect_wrap_hit(int slot, string label);
    push_expect(branch_at(wrap_packet[slot], 0), 5'(slot), wrap_hist[slot], EXPECT_NONE,
                EXPECT_HIT, 2, wrap_target[slot], wrap_word[slot], label);
    wait_quiet();
  endtask

  task automatic mark_counters();
    apb_read(12'h014, updates_mark);
    apb_read(12'h018, dropped_mark);
  endtask

  // UPDATES and DROPPED since the last mark, which moves to the values read
  task automatic expect_counters(int issued, int dropped, string label);
    logic [31:0] updates_now;
    logic [31:0] dropped_now;
    apb_read(12'h014, updates_now);
    apb_read(12'h018, dropped_now);
    if (updates_now !== updates_mark + 32'(issued) || dropped_now !== dropped_mark + 32'(dropped))
      fail($sformatf("%s: UPDATES and DROPPED went up by %0d and %0d, expected %0d and %0d", label,
                     updates_now - updates_mark, dropped_now - dropped_mark, issued, dropped));
    updates_mark = updates_now;
    dropped_mark = dropped_now;
  endtask

  task automatic expect_waiting(int count, string label);
    logic [31:0] status;
    apb_read(12'h008, status);
    if (status[11:8] !== 4'(count))
      fail($sformatf("%s: STATUS reads %0d resolutions waiting, expected %0d", label,
                     status[11:8], count));
  endtask

  task automatic read_slot_info(int slot, output logic [31:0] info);
    apb_write(12'h020, 32'(slot));
    apb_read(12'h024, info);
  endtask

  task automatic recycle_wrap_cases();
    int held_slots [6] = '{19, 20, 21, 23, 24, 26};
    logic [31:0] data;
    longint start;
    int acks;

    // the failing case's branch in slot 17, one branch in each other slot
    wrap_packet[17] = 42'h1a3_6c87_c9f7;
    wrap_hist[17] = 16'h2468;
    wrap_word[17] = 15;
    wrap_target[17] = 46'h1a28_f8ee_bf02;
    for (int s = 18; s < 28; s++) begin
      wrap_packet[s] = {random32(), random32()};
      wrap_hist[s] = random32();
      wrap_word[s] = 4 * (s % 4) + 1;
      wrap_target[s] = near_target(branch_at(wrap_packet[s], 0), {random32(), random32()});
    end

    // lookups at generation 0
    lookup_generation(17, wrap_gen[17]);
    if (wrap_gen[17] !== 0) fail($sformatf("slot 17 predicts with generation %0d", wrap_gen[17]));
    foreach (held_slots[i]) lookup_generation(held_slots[i], wrap_gen[held_slots[i]]);

    // recycles the branch unit holds across
    acks = acks_seen;
    push_recycle(17);
    foreach (held_slots[i]) repeat (7) push_recycle(held_slots[i]);
    wait_recycles_done();
    if (acks_seen - acks != 43) fail($sformatf("%0d of 43 held recycles acknowledged", acks_seen - acks));

    // Slot 22: none held and eight requested while its resolution waits. The eighth must wait
    // for a sweep to complete, and no slot is free for one, so it is acknowledged only after the
    // resolution has been dropped.
    mark_counters();
    start_stream();
    resolve_wrap(22, current_gen(22));
    wait_accepted();
    acks = acks_seen;
    repeat (8) push_recycle(22);
    for (int n = 0; n < 60 && acks_seen - acks < 7; n++) tick();
    tick(30);
    if (acks_seen - acks != 7 || !recycle_busy)
      fail($sformatf("%0d recycles of slot 22 acknowledged while its resolution waits, expected 7",
                     acks_seen - acks));
    expect_waiting(1, "slot 22 after seven recycles");
    read_slot_info(22, data);
    if (data[2:0] !== 3'd7 || data[6:4] + data[10:8] !== 7)
      fail($sformatf("SLOT_INFO of slot 22 reads %08h, expected generation 7 and 7 bumps", data));
    stop_stream();
    wait_updates_done();
    expect_counters(0, 1, "slot 22, eight recycles requested while waiting");
    wait_recycles_done();
    expect_wrap_miss(22, "slot 22 after eight recycles");
    wait_sweep_idle();

    // Slot 17, the failing case: one recycle held, a sweep, then seven while the resolution
    // waits in the staging register
    apb_write(12'h020, 17);
    apb_expect_value(12'h024, 32'h0000_0001, "SLOT_INFO of slot 17 after one recycle and a sweep");
    apb_expect_value(12'h008, 32'h0000_0001, "STATUS with no sweep running");
    mark_counters();
    start_stream();
    resolve_wrap(17, wrap_gen[17]);
    wait_accepted();
    expect_waiting(1, "slot 17 before its recycles");
    acks = acks_seen;
    repeat (7) push_recycle(17);
    wait_recycles_done();
    if (acks_seen - acks != 7)
      fail($sformatf("%0d of 7 recycles of slot 17 acknowledged", acks_seen - acks));
    apb_expect_value(12'h024, 32'h0000_0610, "SLOT_INFO of slot 17 after seven more recycles");
    expect_waiting(1, "slot 17 after its recycles");
    stop_stream();
    wait_updates_done();
    expect_counters(0, 1, "slot 17, one recycle held and seven waiting");
    expect_wrap_miss(17, "slot 17 back at generation 0");

    // Slot 24: the eighth bump at the edge that takes the resolution into the staging register
    // and drops it. The resolution is accepted in the slot of a scrub write, so it issues in the
    // next slot ahead of the running sweep.
    mark_counters();
    if (!model.sweep_running) fail("no sweep runs for slot 24's resolution");
    while (model.sweep_running &&
           !(model.job_active && !model.job_is_update && model.job_read + 2 == model.now)) tick();
    start = model.now;
    resolve_wrap(24, wrap_gen[24]);
    push_recycle(24);
    tick(2);
    if (last_update_edge != start + 1 || last_ack_edge != start + 2 || !model.upd_leaving)
      fail($sformatf("slot 24: accepted at %0d and bumped at %0d, expected %0d and %0d, and issued %s",
                     last_update_edge, last_ack_edge, start + 1, start + 2,
                     model.upd_leaving ? "at the bump" : "later"));
    wait_quiet();
    expect_counters(0, 1, "slot 24, bumped at its issue");
    expect_wrap_miss(24, "slot 24 back at generation 0");

    // Slot 19: seven held, the eighth while the resolution waits in the queue behind a
    // resolution of slot 18, which must be written
    mark_counters();
    start_stream();
    resolve_wrap(18, current_gen(18));
    resolve_wrap(19, wrap_gen[19]);
    wait_accepted();
    tick();
    expect_waiting(2, "slots 18 and 19");
    push_recycle(19);
    wait_recycles_done();
    tick(4);
    stop_stream();
    wait_updates_done();
    expect_counters(1, 1, "slot 18 written, slot 19 bumped in the queue");
    expect_wrap_hit(18, "slot 18, never recycled");
    expect_wrap_miss(19, "slot 19 back at generation 0");

    // Slot 26: the same behind slot 27, with the eighth bump at the edge of the slot that writes
    // slot 27's resolution, the last edge before slot 26's resolution is taken from the queue
    mark_counters();
    start_stream();
    resolve_wrap(27, current_gen(27));
    resolve_wrap(26, wrap_gen[26]);
    wait_accepted();
    tick();
    stop_stream();
    while (!(model.job_active && model.job_is_update && model.job_read == model.now)) tick();
    start = model.now;
    tick();
    push_recycle(26);
    wait_recycles_done();
    if (last_ack_edge != start + 3)
      fail($sformatf("slot 26: bumped at %0d, slot 27's resolution read at %0d", last_ack_edge, start));
    wait_updates_done();
    expect_counters(1, 1, "slot 27 written, slot 26 bumped as slot 27's was written");
    expect_wrap_hit(27, "slot 27, never recycled");
    expect_wrap_miss(26, "slot 26 back at generation 0");

    // slot 20: the eighth bump at the accepting edge
    mark_counters();
    start = model.now;
    push_recycle(20);
    resolve_wrap(20, wrap_gen[20], start + 1);
    wait_quiet();
    if (last_update_edge != start + 2 || last_ack_edge != start + 2)
      fail($sformatf("slot 20: accepted at %0d and bumped at %0d, expected both at %0d",
                     last_update_edge, last_ack_edge, start + 2));
    expect_counters(0, 1, "slot 20, bumped at its accept");
    expect_wrap_miss(20, "slot 20 back at generation 0");

    // slot 23: the same, with a resolution of slot 25 staged ahead of it
    mark_counters();
    start_stream();
    resolve_wrap(25, current_gen(25));
    wait_accepted();
    start = model.now;
    push_recycle(23);
    resolve_wrap(23, wrap_gen[23], start + 1);
    tick(6);
    if (last_update_edge != start + 2 || last_ack_edge != start + 2)
      fail($sformatf("slot 23: accepted at %0d and bumped at %0d, expected both at %0d",
                     last_update_edge, last_ack_edge, start + 2));
    stop_stream();
    wait_updates_done();
    expect_counters(1, 1, "slot 25 written, slot 23 bumped at its accept");
    expect_wrap_hit(25, "slot 25, never recycled");
    expect_wrap_miss(23, "slot 23 back at generation 0");

    // Slot 21: the eighth bump at the edge after the accept, where the staging register takes a
    // resolution that finds the queue empty. Lookups then keep it waiting.
    mark_counters();
    start_stream();
    start = model.now;
    resolve_wrap(21, wrap_gen[21]);
    push_recycle(21);
    tick(6);
    if (last_update_edge != start + 1 || last_ack_edge != start + 2)
      fail($sformatf("slot 21: accepted at %0d and bumped at %0d, expected %0d and %0d",
                     last_update_edge, last_ack_edge, start + 1, start + 2));
    stop_stream();
    wait_updates_done();
    expect_counters(0, 1, "slot 21, bumped as it was staged");
    expect_wrap_miss(21, "slot 21 back at generation 0");

    // slot 17 trained again at its current generation
    if (current_gen(17) !== 0) fail($sformatf("slot 17 at generation %0d", current_gen(17)));
    wrap_target[17] = near_target(branch_at(wrap_packet[17], 0), 42'h0f0_0f0f);
    mark_counters();
    resolve_wrap(17, current_gen(17));
    wait_updates_done();
    expect_counters(1, 0, "slot 17 trained again");
    expect_wrap_hit(17, "slot 17 trained again");

    // Slot 28 in every queue entry: eight resolutions wait behind lookups, the first staged and
    // seven in the queue, and one bump brings the slot's generation round to theirs. Only each
    // entry's recycled flag then drops it. Two rounds move the write pointer by 14, so every one
    // of the 8 entries holds such a resolution once.
    wrap_packet[28] = {random32(), random32()};
    wrap_hist[28] = random32();
    wrap_word[28] = 6;
    wrap_target[28] = near_target(branch_at(wrap_packet[28], 0), {random32(), random32()});
    acks = acks_seen;
    repeat (7) push_recycle(28);
    wait_recycles_done();
    if (acks_seen - acks != 7)
      fail($sformatf("%0d of 7 recycles of slot 28 acknowledged", acks_seen - acks));
    wait_quiet();
    wait_sweep_idle();
    for (int round = 0; round < 2; round++) begin
      mark_counters();
      start_stream();
      repeat (8) resolve_wrap(28, current_gen(28) + 3'd1);
      wait_accepted();
      tick();
      expect_waiting(8, $sformatf("slot 28, round %0d", round));
      push_recycle(28);
      wait_recycles_done();
      tick(4);
      stop_stream();
      wait_updates_done();
      expect_counters(0, 8, $sformatf("slot 28, round %0d, bumped once in the queue", round));
      expect_wrap_miss(28, $sformatf("slot 28 after round %0d", round));
      wait_sweep_idle();
    end
  endtask

  task automatic test_recycle_wrap();
    start_core();
    recycle_wrap_cases();
  endtask

  // ------------------------------------------------------------------
  // run

  initial begin
    real half_high;
    real half_low;
    realtime limit;

    clk = 0;
    apb_clk = 0;
    rst_n = 0;
    apb_rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    slot_req = 0;
    slot_id = 0;
    drive_fetch_idle();
    drive_update_idle();
    apb_drive_idle();
    failures = 0;
    cycles = 0;
    fetch_busy = 0;
    update_busy = 0;
    recycle_busy = 0;
    recycle_acked = 0;
    ready_before = 0;
    upd_ready_before = 0;
    accepted_history = 0;
    epoch_base = 0;
    for (int s = 0; s < 32; s++) epoch[s] = 0;
    for (int i = 0; i < 8; i++) begin
      lookup_epoch[i] = 0;
      lookup_packet[i] = 0;
      lookup_slot[i] = 0;
    end
    valid_cycles = 0;
    accepted_cycles = 0;
    figure_from = 64'h7fff_ffff_ffff_ffff;
    last_lookup_edge = -1;
    last_update_edge = -1;
    last_ack_edge = -1;
    acks_seen = 0;
    lookups_seen = 0;
    updates_seen = 0;
    apb_state = APB_IDLE;
    apb_wait = 0;
    apb_issued = 0;
    apb_finished = 0;
    apb_reset_samples = 3'b111;
    apb_known = 0;
    apb_reset_request = 0;
    apb_reset_left = 4;
    apb_checked = 0;
    slot_sel_alternative_valid = 0;
    slot_sel_alternative = 0;
    stream_on = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.847;
    if (!$value$plusargs("failure_limit=%d", failure_limit)) failure_limit = 20;
    sram_random = $test$plusargs("sram_random");
    rng = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    if (rng == 0) rng = 1;
    model = new(L0_ENTRIES);
    model.trace = $test$plusargs("trace");
    $display("test %s seed %0d clk period %.3f ns", test_name, seed, period_ns);
    if (sram_random) $display("SRAMs start from random contents");

    // the clk period is split to whole picoseconds so that it stays exact
    half_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    half_low = period_ns - half_high;
    limit = 120000.0 * period_ns;

    fork
      forever begin
        #(half_high) clk = 1;
        #(half_low) clk = 0;
      end
      begin
        #3.1;
        forever begin
          #(APB_PERIOD_NS / 2.0) apb_clk = 1;
          #(APB_PERIOD_NS / 2.0) apb_clk = 0;
        end
      end
      core_monitor();
      apb_agent();
      begin
        #(limit);
        fail($sformatf("watchdog: test %s still running lookup_at %0t ns", test_name, $realtime));
        $finish;
      end
    join_none

    @(stepped);
    case (test_name)
      "workload":   test_workload();
      "random":     test_random(0);
      "random_busy": test_random(1);
      "reset":      test_reset();
      "epoch":      test_epoch();
      "queue":      test_queue();
      "apb":        test_apb();
      "review":     test_review();
      "fill_race":  test_fill_race();
      "scrub_loop": test_scrub_loop();
      "far_branch": test_far_branch();
      "recycle_wrap": test_recycle_wrap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
