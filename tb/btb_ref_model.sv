// Reference model of the Lowland-BTB ports and registers, stepped once per clk edge
`timescale 1ns/1ps

package btb_ref_pkg;

  typedef struct packed {
    logic        rst_n;
    logic        fetch_valid;
    logic [45:0] fetch_addr;
    logic [4:0]  fetch_slot;
    logic [15:0] fetch_hist;
    logic        upd_valid;
    logic [45:0] upd_addr;
    logic [4:0]  upd_slot;
    logic [2:0]  upd_gen;
    logic [15:0] upd_hist;
    logic [45:0] upd_target;
    logic [1:0]  upd_type;
    logic        upd_taken;
    logic        slot_req;
    logic [4:0]  slot_id;
  } core_inputs_t;

  typedef struct packed {
    logic        fetch_ready;
    logic        upd_ready;
    logic        slot_ack;
    logic        early_valid;
    logic        early_hit;
    logic [3:0]  early_offset;
    logic [1:0]  early_type;
    logic [45:0] early_target;
    logic        final_valid;
    logic        final_hit;
    logic [3:0]  final_offset;
    logic [1:0]  final_type;
    logic [45:0] final_target;
    logic [2:0]  final_gen;
  } core_outputs_t;

  typedef struct packed {
    logic [11:0] tag;
    logic [4:0]  slot;
    logic [2:0]  gen;
    logic [1:0]  kind;
    logic [41:0] offset;
  } main_entry_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  tag;
    logic [4:0]  slot;
    logic [2:0]  gen;
    logic [45:0] target;
  } indirect_entry_t;

  typedef struct packed {
    logic        valid;
    logic [4:0]  slot;
    logic [2:0]  gen;
    logic [41:0] packet;
    logic [1:0]  pos;
    logic [1:0]  kind;
    logic [45:0] target;
  } l0_entry_t;

  typedef struct packed {
    logic [45:0] addr;
    logic [4:0]  slot;
    logic [2:0]  gen;
    logic [15:0] hist;
    logic [45:0] target;
    logic [1:0]  kind;
    logic        taken;
    longint      accepted;
    bit          recycled;
  } resolution_t;

  // register offsets in words
  localparam int REG_ID         = 0;
  localparam int REG_CTRL       = 1;
  localparam int REG_STATUS     = 2;
  localparam int REG_LOOKUPS    = 3;
  localparam int REG_FINAL_HITS = 4;
  localparam int REG_UPDATES    = 5;
  localparam int REG_DROPPED    = 6;
  localparam int REG_RECYCLES   = 7;
  localparam int REG_SLOT_SEL   = 8;
  localparam int REG_SLOT_INFO  = 9;
  localparam int REG_COUNT      = 10;

  // reset state seen by an APB access
  localparam int CORE_RUNNING  = 0;
  localparam int CORE_IN_RESET = 1;
  localparam int CORE_EITHER   = 2;

  localparam int HISTORY = 1024;

  function automatic logic [11:0] main_tag(logic [41:0] packet);
    return packet[19:8] ^ packet[31:20] ^ {2'b00, packet[41:32]};
  endfunction

  function automatic logic [7:0] indirect_set(logic [41:0] packet, logic [15:0] hist);
    return packet[7:0] ^ hist[7:0] ^ hist[15:8];
  endfunction

  function automatic logic [7:0] indirect_tag(logic [41:0] packet, logic [15:0] hist);
    return packet[15:8] ^ packet[23:16] ^ hist[15:8];
  endfunction

  class btb_ref_model;

    int l0_entries;
    bit trace;

    core_outputs_t out;
    bit   known;
    int   errors;
    string last_error;

    // edge count, readiness and reset synchronizer
    longint now;
    longint first_ready;
    bit     ready;
    int     release_count;
    bit     rst_sample1;
    bit     rst_sample2;
    bit     reset_acted;
    int     core_state;

    // handshakes of the current edge, for the bench
    bit     accepted_lookup;
    bit     accepted_update;

    // epochs and sweep
    logic [2:0] gen [32];
    int     old_count [32];
    int     new_count [32];
    bit     sweep_running;
    int     scrub_rows_read;
    int     scrub_rows_written;
    bit     sweep_completes;
    longint sweep_started_at;
    longint sweep_completed_at;
    bit     request_seen;
    logic [4:0] request_slot;
    bit     bump_last1;
    bit     bump_last2;
    int     bump_slot_at [8];

    // tables
    main_entry_t     main_table [4][256][8];
    indirect_entry_t indirect_table [256][4];
    logic [2:0]      main_rr [4];
    logic [1:0]      indirect_rr;
    l0_entry_t       l0 [];
    int              l0_rr [4];

    // update queue and maintenance job
    resolution_t upd_queue [$];
    bit     upd_leaving;
    bit     last_job_scrub;
    bit     job_active;
    bit     job_is_update;
    longint job_read;
    resolution_t job_upd;
    int     job_bank;
    int     job_set;
    int     job_main_way;
    main_entry_t job_main_entry;
    int     job_indirect_set;
    int     job_indirect_way;
    indirect_entry_t job_indirect_entry;
    bit     job_match [];
    int     job_row;
    bit     job_scrub_main [4][8];
    bit     job_scrub_indirect [4];

    // recent update jobs for the fill drop rules
    int     recent_bank [4];
    longint recent_read [4];
    longint recent_write [4];
    int     recent_count;

    // L0 rewrite waiting for its edge
    bit     rewrite_pending;
    longint rewrite_edge;
    int     rewrite_bank;
    bit     rewrite_match [];
    bit     rewrite_removal;
    logic [2:0]  rewrite_gen;
    logic [1:0]  rewrite_kind;
    logic [45:0] rewrite_target;

    // fills of the last edges, per bank, for fill rule 4
    bit          fill_done [4][4];
    l0_entry_t   fill_entry [4][4];

    // lookups in flight, by accepting edge
    bit          lk_valid [8];
    longint      lk_edge [8];
    logic [41:0] lk_packet [8];
    logic [3:0]  lk_offset [8];
    logic [4:0]  lk_slot [8];
    logic [15:0] lk_hist [8];
    logic [2:0]  lk_gen [8];
    bit          lk_main_hit [8][16];
    main_entry_t lk_main [8][16];
    bit          lk_l0_hit [8][16];
    l0_entry_t   lk_l0 [8][16];
    bit          lk_ind_hit [8];
    logic [3:0]  lk_ind_word [8];
    logic [1:0]  lk_ind_kind [8];
    logic [45:0] lk_ind_target [8];

    // the lookup whose final prediction is out
    logic [45:0] final_addr;
    logic [4:0]  final_slot;
    logic [15:0] final_hist;

    // registers
    bit          pred_off;
    logic [4:0]  slot_sel;
    logic [31:0] lookups;
    logic [31:0] final_hits;
    logic [31:0] updates;
    logic [31:0] dropped;
    logic [31:0] recycles;

    // register values at each step, for APB reads
    realtime     hist_time [HISTORY];
    int          hist_state [HISTORY];
    bit          hist_reset [HISTORY];
    logic [31:0] hist_reg [HISTORY][REG_COUNT];
    logic [31:0] hist_status_alt [HISTORY];
    int          hist_next;

    function new(int entries);
      l0_entries = entries;
      l0 = new[4 * entries];
      job_match = new[entries];
      rewrite_match = new[entries];
      known = 0;
      errors = 0;
      now = -1;
      rst_sample1 = 1;
      rst_sample2 = 1;
      hist_next = 0;
      for (int i = 0; i < HISTORY; i++) begin
        hist_time[i] = -1.0;
      end
      clear_state();
    endfunction

    function void note(string text);
      if (trace) $display("model edge %0d: %s", now, text);
    endfunction

    function void model_error(string text);
      errors++;
      last_error = text;
      $display("BENCH FAIL model check at edge %0d: %s", now, text);
    endfunction

    function void clear_state();
      out = '0;
      ready = 0;
      release_count = 0;
      first_ready = 64'h7fff_ffff_ffff_0000;
      for (int s = 0; s < 32; s++) begin
        gen[s] = 0;
        old_count[s] = 0;
        new_count[s] = 0;
      end
      sweep_running = 0;
      scrub_rows_read = 0;
      scrub_rows_written = 0;
      sweep_completes = 0;
      sweep_started_at = -1;
      sweep_completed_at = -1;
      request_seen = 0;
      request_slot = 0;
      bump_last1 = 0;
      bump_last2 = 0;
      for (int i = 0; i < 8; i++) begin
        bump_slot_at[i] = -1;
        lk_valid[i] = 0;
      end
      for (int q = 0; q < 4; q++) begin
        for (int s = 0; s < 256; s++) begin
          for (int v = 0; v < 8; v++) begin
            main_table[q][s][v] = '0;
          end
        end
        main_rr[q] = 0;
        l0_rr[q] = 0;
        for (int i = 0; i < 4; i++) begin
          fill_done[i][q] = 0;
        end
      end
      for (int s = 0; s < 256; s++) begin
        for (int v = 0; v < 4; v++) begin
          indirect_table[s][v] = '0;
        end
      end
      indirect_rr = 0;
      foreach (l0[i]) l0[i] = '0;
      upd_queue.delete();
      upd_leaving = 0;
      last_job_scrub = 1;
      job_active = 0;
      recent_count = 0;
      rewrite_pending = 0;
      pred_off = 0;
      slot_sel = 0;
      lookups = 0;
      final_hits = 0;
      updates = 0;
      dropped = 0;
      recycles = 0;
    endfunction

    // core reset state for an APB access reaching the clk domain at this edge
    function int reset_state(bit sampled_low, bit internal_reset, bit was_ready);
      if (internal_reset && sampled_low && !rst_sample1) begin
        return CORE_IN_RESET;
      end
      if (was_ready && !sampled_low && rst_sample1) begin
        return CORE_RUNNING;
      end
      return CORE_EITHER;
    endfunction

    function void step(core_inputs_t in, realtime stamp);
      bit internal_reset;
      bit was_ready;

      now++;
      accepted_lookup = 0;
      accepted_update = 0;
      reset_acted = 0;

      // reset synchronizer: the core resets at an edge when rst_n was low two edges before
      internal_reset = !rst_sample2;
      was_ready = ready;
      core_state = reset_state(!in.rst_n, internal_reset, was_ready);
      rst_sample2 = rst_sample1;
      rst_sample1 = in.rst_n;

      if (internal_reset) begin
        known = 1;
        reset_acted = 1;
        clear_state();
        request_seen = in.slot_req;
        request_slot = in.slot_id;
        record(stamp);
        return;
      end

      if (!known) begin
        record(stamp);
        return;
      end

      if (!ready) begin
        release_count++;
        if (release_count == 3) begin
          ready = 1;
          first_ready = now + 1;
        end
        out = '0;
        out.fetch_ready = ready;
        out.upd_ready = ready;
        request_seen = in.slot_req;
        request_slot = in.slot_id;
        record(stamp);
        return;
      end

      run_edge(in);
      record(stamp);
    endfunction

    function void run_edge(core_inputs_t in);
      bit bump;
      int slot;
      int ring;

      accepted_lookup = in.fetch_valid;
      accepted_update = in.upd_valid && out.upd_ready;

      // recycle handshake
      bump = request_seen && !bump_last1 && !bump_last2 &&
             (old_count[request_slot] + new_count[request_slot] < 7);
      slot = request_slot;
      request_seen = in.slot_req;
      request_slot = in.slot_id;
      bump_last2 = bump_last1;
      bump_last1 = bump;

      // sweep start or completion, then the bump
      if (!sweep_running) begin
        bit counts = 0;
        for (int s = 0; s < 32; s++) begin
          if (old_count[s] != 0 || new_count[s] != 0) counts = 1;
        end
        if (counts) begin
          note("sweep starts");
          sweep_running = 1;
          sweep_started_at = now;
          scrub_rows_read = 0;
          scrub_rows_written = 0;
          for (int s = 0; s < 32; s++) begin
            old_count[s] += new_count[s];
            new_count[s] = 0;
          end
        end
      end else if (sweep_completes) begin
        note("sweep completes");
        sweep_running = 0;
        sweep_completes = 0;
        sweep_completed_at = now;
        for (int s = 0; s < 32; s++) begin
          old_count[s] = 0;
        end
      end

      if (bump) begin
        gen[slot] = gen[slot] + 3'd1;
        new_count[slot]++;
        recycles++;
        note($sformatf("bump of slot %0d to generation %0d, old %0d new %0d", slot, gen[slot],
                       old_count[slot], new_count[slot]));
      end
      bump_slot_at[now % 8] = bump ? slot : -1;

      // Update queue. A bump marks every waiting resolution of its slot, one accepted at this
      // edge included, and a marked resolution is dropped at issue whatever its generation.
      if (upd_leaving) begin
        void'(upd_queue.pop_front());
        upd_leaving = 0;
      end
      if (bump) begin
        foreach (upd_queue[i]) begin
          if (upd_queue[i].slot == slot) upd_queue[i].recycled = 1;
        end
      end
      if (accepted_update) begin
        resolution_t r;
        r.addr = in.upd_addr;
        r.slot = in.upd_slot;
        r.gen = in.upd_gen;
        r.hist = in.upd_hist;
        r.target = in.upd_target;
        r.kind = in.upd_type;
        r.taken = in.upd_taken;
        r.accepted = now;
        r.recycled = bump && in.upd_slot == slot;
        upd_queue.push_back(r);
      end

      // L0 at this edge: fill, rewrite, clear by slot. The fill picks its entry from the L0 as it
      // stood before the edge, and a clear by slot wins over a rewrite of the same entry.
      l0_fill(now - 4);
      if (rewrite_pending && rewrite_edge == now) l0_rewrite();
      ring = (now - 2) % 8;
      if (now >= 2 && bump_slot_at[ring] >= 0) l0_clear_slot(bump_slot_at[ring]);

      // searches of L0 as it stands after this edge
      l0_search(now - 1);
      if (job_active && job_is_update && job_read == now - 1) update_search();

      // this slot
      if (accepted_lookup) begin
        lookups++;
        start_lookup(in);
      end
      if (now >= first_ready + 256 && !accepted_lookup) maintenance();

      // outputs
      out = '0;
      out.fetch_ready = 1;
      out.upd_ready = upd_queue.size() < 8;
      out.slot_ack = bump;
      early_prediction(now - 4);
      final_prediction(now - 5);
    endfunction

    // lookups

    function void start_lookup(core_inputs_t in);
      int ring = now % 8;
      logic [41:0] packet = in.fetch_addr[45:4];
      logic [3:0] offset = in.fetch_addr[3:0];
      logic [2:0] lookup_gen = gen[in.fetch_slot];
      logic [11:0] tag = main_tag(packet);
      logic [7:0] iset = indirect_set(packet, in.fetch_hist);
      logic [7:0] itag = indirect_tag(packet, in.fetch_hist);
      bit cleared = now >= first_ready + 256;

      lk_valid[ring] = 1;
      lk_edge[ring] = now;
      lk_packet[ring] = packet;
      lk_offset[ring] = offset;
      lk_slot[ring] = in.fetch_slot;
      lk_hist[ring] = in.fetch_hist;
      lk_gen[ring] = lookup_gen;
      lk_ind_hit[ring] = 0;
      lk_ind_word[ring] = 0;
      lk_ind_kind[ring] = 0;
      lk_ind_target[ring] = 0;
      for (int w = 0; w < 16; w++) begin
        lk_main_hit[ring][w] = 0;
        lk_main[ring][w] = '0;
        lk_l0_hit[ring][w] = 0;
        lk_l0[ring][w] = '0;
      end
      if (!cleared) return;

      // main tables
      for (int q = 0; q < 4; q++) begin
        for (int v = 0; v < 8; v++) begin
          main_entry_t e = main_table[q][packet[7:0]][v];
          logic [11:0] diff = e.tag ^ tag;
          int w = 4 * q + diff[1:0];
          if (e.kind != 0 && e.slot == in.fetch_slot && e.gen == lookup_gen &&
              diff[11:2] == 0 && w >= offset) begin
            if (lk_main_hit[ring][w]) begin
              model_error($sformatf("two main ways hold one branch, bank %0d set %0d word %0d",
                                    q, packet[7:0], w));
            end else begin
              lk_main_hit[ring][w] = 1;
              lk_main[ring][w] = e;
            end
          end
        end
      end

      // indirect table: smallest word at or after the offset, lowest way on a tie
      for (int v = 0; v < 4; v++) begin
        indirect_entry_t e = indirect_table[iset][v];
        logic [7:0] diff = e.tag ^ itag;
        if (e.kind != 0 && e.slot == in.fetch_slot && e.gen == lookup_gen &&
            diff[7:4] == 0 && diff[3:0] >= offset) begin
          if (!lk_ind_hit[ring] || diff[3:0] < lk_ind_word[ring]) begin
            lk_ind_hit[ring] = 1;
            lk_ind_word[ring] = diff[3:0];
            lk_ind_kind[ring] = e.kind;
            lk_ind_target[ring] = e.target;
          end
        end
      end
    endfunction

    function void l0_search(longint lookup_at);
      int ring;
      if (lookup_at < 0) return;
      ring = lookup_at % 8;
      if (!lk_valid[ring] || lk_edge[ring] != lookup_at) return;
      for (int q = 0; q < 4; q++) begin
        for (int i = 0; i < l0_entries; i++) begin
          l0_entry_t e = l0[q * l0_entries + i];
          int w = 4 * q + e.pos;
          if (e.valid && e.slot == lk_slot[ring] && e.gen == lk_gen[ring] &&
              e.packet == lk_packet[ring] && w >= lk_offset[ring]) begin
            if (lk_l0_hit[ring][w]) begin
              model_error($sformatf("two L0 entries hold one branch, bank %0d word %0d", q, w));
            end else begin
              lk_l0_hit[ring][w] = 1;
              lk_l0[ring][w] = e;
            end
          end
        end
      end
    endfunction

    // type and target of a chosen branch of stored type 3
    function bit indirect_serves(int ring, int word, output logic [1:0] kind,
                                 output logic [45:0] target);
      kind = lk_ind_kind[ring];
      target = lk_ind_target[ring];
      return lk_ind_hit[ring] && lk_ind_word[ring] == word;
    endfunction

    function void early_prediction(longint lookup_at);
      int ring;
      if (lookup_at < 0) return;
      ring = lookup_at % 8;
      if (!lk_valid[ring] || lk_edge[ring] != lookup_at) return;
      out.early_valid = 1;
      for (int w = 0; w < 16; w++) begin
        if (lk_l0_hit[ring][w]) begin
          l0_entry_t e = lk_l0[ring][w];
          logic [1:0] kind = e.kind;
          logic [45:0] target = e.target;
          bit hit = 1;
          if (e.kind == 3) hit = indirect_serves(ring, w, kind, target);
          if (hit && !pred_off) begin
            out.early_hit = 1;
            out.early_offset = w;
            out.early_type = kind;
            out.early_target = target;
          end
          break;
        end
      end
    endfunction

    function void final_prediction(longint lookup_at);
      int ring;
      if (lookup_at < 0) return;
      ring = lookup_at % 8;
      if (!lk_valid[ring] || lk_edge[ring] != lookup_at) return;
      out.final_valid = 1;
      out.final_gen = lk_gen[ring];
      for (int w = 0; w < 16; w++) begin
        if (lk_l0_hit[ring][w] || lk_main_hit[ring][w]) begin
          logic [1:0] kind;
          logic [45:0] target;
          bit hit = 1;
          if (lk_l0_hit[ring][w]) begin
            kind = lk_l0[ring][w].kind;
            target = lk_l0[ring][w].target;
          end else begin
            kind = lk_main[ring][w].kind;
            target = {lk_packet[ring][41:38], lk_main[ring][w].offset};
          end
          if (kind == 3) hit = indirect_serves(ring, w, kind, target);
          if (hit && !pred_off) begin
            out.final_hit = 1;
            out.final_offset = w;
            out.final_type = kind;
            out.final_target = target;
            final_hits++;
          end
          break;
        end
      end
      final_addr = {lk_packet[ring], lk_offset[ring]};
      final_slot = lk_slot[ring];
      final_hist = lk_hist[ring];
      lk_valid[ring] = 0;
    endfunction

    // L0 fill of the lookup accepted at the given edge, with its drop rules
    function void l0_fill(longint lookup_at);
      int ring;
      int slot_now = now % 4;
      for (int q = 0; q < 4; q++) fill_done[slot_now][q] = 0;
      if (lookup_at < 0) return;
      ring = lookup_at % 8;
      if (!lk_valid[ring] || lk_edge[ring] != lookup_at) return;

      for (int q = 0; q < 4; q++) begin
        int pos = -1;
        l0_entry_t entry;
        bit drop = 0;
        int index = -1;

        for (int p = 0; p < 4; p++) begin
          if (lk_main_hit[ring][4 * q + p]) begin
            pos = p;
            break;
          end
        end
        if (pos < 0 || lk_l0_hit[ring][4 * q + pos]) continue;

        entry.valid = 1;
        entry.slot = lk_slot[ring];
        entry.gen = lk_gen[ring];
        entry.packet = lk_packet[ring];
        entry.pos = pos;
        entry.kind = lk_main[ring][4 * q + pos].kind;
        entry.target = entry.kind == 3 ? 46'd0 :
                       {lk_packet[ring][41:38], lk_main[ring][4 * q + pos].offset};

        // rules 1 and 2: an update of this bank between read and write, or written in slot t+1
        for (int j = 0; j < recent_count; j++) begin
          if (recent_bank[j] != q) continue;
          if (recent_read[j] + 2 <= now && (recent_write[j] < 0 || now <= recent_write[j] + 2)) drop = 1;
          if (recent_write[j] == lookup_at + 1) drop = 1;
        end

        // rule 3: the lookup's slot bumped at t+1 or t+2
        if (bump_slot_at[(lookup_at + 1) % 8] == lk_slot[ring] ||
            bump_slot_at[(lookup_at + 2) % 8] == lk_slot[ring]) drop = 1;

        // rule 4: the same branch filled at t+2 or t+3
        for (int d = 1; d <= 2; d++) begin
          int older = (now - d) % 4;
          l0_entry_t f = fill_entry[older][q];
          if (fill_done[older][q] && f.packet == entry.packet && f.pos == entry.pos &&
              f.slot == entry.slot && f.gen == entry.gen) drop = 1;
        end
        if (drop) begin
          note($sformatf("fill of lookup %0d dropped in bank %0d", lookup_at, q));
          continue;
        end

        for (int i = 0; i < l0_entries; i++) begin
          if (!l0[q * l0_entries + i].valid) begin
            index = i;
            break;
          end
        end
        if (index < 0) begin
          index = l0_rr[q];
          l0_rr[q] = (l0_rr[q] + 1) % l0_entries;
        end

        for (int i = 0; i < l0_entries; i++) begin
          l0_entry_t e = l0[q * l0_entries + i];
          if (i != index && e.valid && e.slot == entry.slot && e.packet == entry.packet &&
              e.pos == entry.pos) begin
            model_error($sformatf("fill makes a second L0 copy, bank %0d entries %0d and %0d",
                                  q, i, index));
          end
        end
        note($sformatf("fill of lookup %0d into bank %0d entry %0d, packet %0h word %0d slot %0d",
                       lookup_at, q, index, entry.packet, 4 * q + pos, entry.slot));
        l0[q * l0_entries + index] = entry;
        fill_done[slot_now][q] = 1;
        fill_entry[slot_now][q] = entry;
      end
    endfunction

    function void l0_rewrite();
      int base = rewrite_bank * l0_entries;
      for (int i = 0; i < l0_entries; i++) begin
        if (rewrite_match[i] && l0[base + i].valid) begin
          if (rewrite_removal) begin
            l0[base + i].valid = 0;
          end else begin
            l0[base + i].gen = rewrite_gen;
            l0[base + i].kind = rewrite_kind;
            l0[base + i].target = rewrite_target;
          end
        end
      end
      rewrite_pending = 0;
    endfunction

    function void l0_clear_slot(int slot);
      foreach (l0[i]) begin
        if (l0[i].valid && l0[i].slot == slot) l0[i].valid = 0;
      end
    endfunction

    // maintenance

    function bit counts_clear();
      for (int s = 0; s < 32; s++) begin
        if (old_count[s] != 0 || new_count[s] != 0) return 0;
      end
      return 1;
    endfunction

    function bit stale_gen(logic [4:0] slot, logic [2:0] entry_gen);
      return entry_gen != gen[slot];
    endfunction

    function void maintenance();
      bit update_waits;
      bit scrub_waits;

      if (job_active) begin
        if (now >= job_read + 3) begin
          if (job_is_update) update_write();
          else scrub_write();
          job_active = 0;
        end
        return;
      end

      update_waits = upd_queue.size() > 0 && upd_queue[0].accepted < now;
      scrub_waits = sweep_running && scrub_rows_read < 256;
      if (update_waits && (!scrub_waits || last_job_scrub)) begin
        resolution_t r = upd_queue[0];
        upd_leaving = 1;
        last_job_scrub = 0;
        if (r.gen != gen[r.slot] || r.recycled) begin
          note($sformatf("resolution of %0h dropped%s", r.addr,
                         r.recycled ? ", its slot recycled while it waited" : ""));
          dropped++;
        end else begin
          updates++;
          update_read(r);
        end
      end else if (scrub_waits) begin
        last_job_scrub = 1;
        scrub_read();
      end
    endfunction

    function void update_read(resolution_t r);
      logic [41:0] packet = r.addr[45:4];
      logic [11:0] stored = main_tag(packet) ^ {10'b0, r.addr[1:0]};
      logic [7:0] istored = indirect_tag(packet, r.hist) ^ {4'b0, r.addr[3:0]};
      bit removal = !r.taken || r.kind == 0;
      bit far = r.kind == 3 || r.target[45:42] != r.addr[45:42];
      int q = r.addr[3:2];
      int set = packet[7:0];
      int iset = indirect_set(packet, r.hist);
      int way = -1;

      note($sformatf("update read of %0h slot %0d", r.addr, r.slot));
      job_active = 1;
      job_is_update = 1;
      job_read = now;
      job_upd = r;
      job_bank = q;
      job_set = set;
      job_indirect_set = iset;

      // main table: the branch's way, else empty or stale, else round robin
      for (int v = 0; v < 8; v++) begin
        main_entry_t e = main_table[q][set][v];
        if (e.kind != 0 && e.tag == stored && e.slot == r.slot) begin
          way = v;
          break;
        end
      end
      if (removal) begin
        job_main_entry = '0;
      end else begin
        if (way < 0) begin
          for (int v = 0; v < 8; v++) begin
            main_entry_t e = main_table[q][set][v];
            if (e.kind == 0 || stale_gen(e.slot, e.gen)) begin
              way = v;
              break;
            end
          end
        end
        if (way < 0) begin
          way = main_rr[q];
          main_rr[q] = main_rr[q] + 3'd1;
        end
        job_main_entry.tag = stored;
        job_main_entry.slot = r.slot;
        job_main_entry.gen = r.gen;
        job_main_entry.kind = far ? 2'd3 : r.kind;
        job_main_entry.offset = far ? 42'd0 : r.target[41:0];
      end
      job_main_way = way;

      // indirect table
      way = -1;
      for (int v = 0; v < 4; v++) begin
        indirect_entry_t e = indirect_table[iset][v];
        if (e.kind != 0 && e.tag == istored && e.slot == r.slot) begin
          way = v;
          break;
        end
      end
      if (far && !removal) begin
        if (way < 0) begin
          for (int v = 0; v < 4; v++) begin
            indirect_entry_t e = indirect_table[iset][v];
            if (e.kind == 0 || stale_gen(e.slot, e.gen)) begin
              way = v;
              break;
            end
          end
        end
        if (way < 0) begin
          way = indirect_rr;
          indirect_rr = indirect_rr + 2'd1;
        end
        job_indirect_entry.kind = r.kind;
        job_indirect_entry.tag = istored;
        job_indirect_entry.slot = r.slot;
        job_indirect_entry.gen = r.gen;
        job_indirect_entry.target = r.target;
      end else begin
        job_indirect_entry = '0;
      end
      job_indirect_way = way;

      foreach (job_match[i]) job_match[i] = 0;

      for (int j = 3; j > 0; j--) begin
        recent_bank[j] = recent_bank[j - 1];
        recent_read[j] = recent_read[j - 1];
        recent_write[j] = recent_write[j - 1];
      end
      recent_bank[0] = q;
      recent_read[0] = now;
      recent_write[0] = -1;
      if (recent_count < 4) recent_count++;
    endfunction

    // the update's L0 search, in the cycle after its read
    function void update_search();
      logic [41:0] packet = job_upd.addr[45:4];
      int base = job_bank * l0_entries;
      for (int i = 0; i < l0_entries; i++) begin
        l0_entry_t e = l0[base + i];
        job_match[i] = e.valid && e.packet == packet && e.pos == job_upd.addr[1:0] &&
                       e.slot == job_upd.slot;
      end
    endfunction

    function void update_write();
      bit removal = !job_upd.taken || job_upd.kind == 0;
      bit far = job_upd.kind == 3 || job_upd.target[45:42] != job_upd.addr[45:42];

      note($sformatf("update write of %0h, main way %0d, indirect way %0d", job_upd.addr,
                     job_main_way, job_indirect_way));
      if (job_main_way >= 0) main_table[job_bank][job_set][job_main_way] = job_main_entry;
      if (job_indirect_way >= 0) indirect_table[job_indirect_set][job_indirect_way] = job_indirect_entry;
      recent_write[0] = now;

      rewrite_pending = 1;
      rewrite_edge = now + 2;
      rewrite_bank = job_bank;
      foreach (job_match[i]) rewrite_match[i] = job_match[i];
      rewrite_removal = removal;
      rewrite_gen = job_upd.gen;
      rewrite_kind = far ? 2'd3 : job_upd.kind;
      rewrite_target = far ? 46'd0 : job_upd.target;
    endfunction

    function void scrub_read();
      int row = scrub_rows_read;
      job_active = 1;
      job_is_update = 0;
      job_read = now;
      job_row = row;
      for (int q = 0; q < 4; q++) begin
        for (int v = 0; v < 8; v++) begin
          main_entry_t e = main_table[q][row][v];
          job_scrub_main[q][v] = e.kind != 0 && stale_gen(e.slot, e.gen);
        end
      end
      for (int v = 0; v < 4; v++) begin
        indirect_entry_t e = indirect_table[row][v];
        job_scrub_indirect[v] = e.kind != 0 && stale_gen(e.slot, e.gen);
      end
      scrub_rows_read++;
    endfunction

    function void scrub_write();
      for (int q = 0; q < 4; q++) begin
        for (int v = 0; v < 8; v++) begin
          if (job_scrub_main[q][v]) main_table[q][job_row][v] = '0;
        end
      end
      for (int v = 0; v < 4; v++) begin
        if (job_scrub_indirect[v]) indirect_table[job_row][v] = '0;
      end
      scrub_rows_written++;
      if (job_row == 255) sweep_completes = 1;
    endfunction

    // registers

    function logic [31:0] status_value(int rows);
      logic [31:0] value = 0;
      value[0] = ready && now >= first_ready + 256;
      value[1] = sweep_running;
      value[11:8] = upd_queue.size();
      value[23:16] = sweep_running ? rows % 256 : 0;
      return value;
    endfunction

    function logic [31:0] register_value(int index);
      case (index)
        REG_ID:         return 32'h4254_4231;
        REG_CTRL:       return {31'd0, pred_off};
        REG_STATUS:     return status_value(scrub_rows_read);
        REG_LOOKUPS:    return lookups;
        REG_FINAL_HITS: return final_hits;
        REG_UPDATES:    return updates;
        REG_DROPPED:    return dropped;
        REG_RECYCLES:   return recycles;
        REG_SLOT_SEL:   return {27'd0, slot_sel};
        REG_SLOT_INFO:  return {21'd0, 3'(new_count[slot_sel]), 1'b0, 3'(old_count[slot_sel]),
                                1'b0, gen[slot_sel]};
        default:        return 0;
      endcase
    endfunction

    function void record(realtime stamp);
      int i = hist_next;
      hist_time[i] = stamp;
      hist_state[i] = core_state;
      hist_reset[i] = reset_acted;
      for (int r = 0; r < REG_COUNT; r++) begin
        hist_reg[i][r] = known ? register_value(r) : 0;
      end
      hist_status_alt[i] = known ? status_value(scrub_rows_written) : 0;
      hist_next = (hist_next + 1) % HISTORY;
    endfunction

  endclass

endpackage
