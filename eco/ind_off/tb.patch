--- a/tb/btb_ref_model.sv
+++ b/tb/btb_ref_model.sv
@@ -39,6 +39,13 @@
   } core_outputs_t;
 
   typedef struct packed {
+    logic        hit;
+    logic [3:0]  offset;
+    logic [1:0]  kind;
+    logic [45:0] target;
+  } prediction_t;
+
+  typedef struct packed {
     logic [11:0] tag;
     logic [4:0]  slot;
     logic [2:0]  gen;
@@ -212,6 +219,18 @@
     logic [3:0]  lk_ind_word [8];
     logic [1:0]  lk_ind_kind [8];
     logic [45:0] lk_ind_target [8];
+    bit          lk_ind_off [8];
+    bit          lk_ind_either [8];
+
+    // the predictions that come out now, under each IND_OFF value
+    prediction_t early_by_value [2];
+    prediction_t final_by_value [2];
+    longint      early_lookup;
+    longint      final_lookup;
+    bit          early_ind_off;
+    bit          final_ind_off;
+    bit          early_either;
+    bit          final_either;
 
     // the lookup whose final prediction is out
     logic [45:0] final_addr;
@@ -220,6 +239,7 @@
 
     // registers
     bit          pred_off;
+    bit          ind_off;
     logic [4:0]  slot_sel;
     logic [31:0] lookups;
     logic [31:0] final_hits;
@@ -227,6 +247,11 @@
     logic [31:0] dropped;
     logic [31:0] recycles;
 
+    // A CTRL write between its setup phase and apb_pready can take effect at any clk edge, so
+    // lookups that sample IND_OFF meanwhile may see either value. The bench opens and closes it.
+    bit          ind_off_pending;
+    bit          ind_off_next;
+
     // register values at each step, for APB reads
     realtime     hist_time [HISTORY];
     int          hist_state [HISTORY];
@@ -245,6 +270,8 @@
       now = -1;
       rst_sample1 = 1;
       rst_sample2 = 1;
+      ind_off_pending = 0;
+      ind_off_next = 0;
       hist_next = 0;
       for (int i = 0; i < HISTORY; i++) begin
         hist_time[i] = -1.0;
@@ -312,6 +339,7 @@
       recent_count = 0;
       rewrite_pending = 0;
       pred_off = 0;
+      ind_off = 0;
       slot_sel = 0;
       lookups = 0;
       final_hits = 0;
@@ -468,6 +496,7 @@
 
       // searches of L0 as it stands after this edge
       l0_search(now - 1);
+      sample_ind_off(now - 1);
       if (job_active && job_is_update && job_read == now - 1) update_search();
 
       // this slot
@@ -509,6 +538,8 @@
       lk_ind_word[ring] = 0;
       lk_ind_kind[ring] = 0;
       lk_ind_target[ring] = 0;
+      lk_ind_off[ring] = 0;
+      lk_ind_either[ring] = 0;
       for (int w = 0; w < 16; w++) begin
         lk_main_hit[ring][w] = 0;
         lk_main[ring][w] = '0;
@@ -582,39 +613,21 @@
       return lk_ind_hit[ring] && lk_ind_word[ring] == word;
     endfunction
 
-    function void early_prediction(longint lookup_at);
+    // IND_OFF as it stands after edge t+1, for the lookup accepted at edge t
+    function void sample_ind_off(longint lookup_at);
       int ring;
       if (lookup_at < 0) return;
       ring = lookup_at % 8;
       if (!lk_valid[ring] || lk_edge[ring] != lookup_at) return;
-      out.early_valid = 1;
-      for (int w = 0; w < 16; w++) begin
-        if (lk_l0_hit[ring][w]) begin
-          l0_entry_t e = lk_l0[ring][w];
-          logic [1:0] kind = e.kind;
-          logic [45:0] target = e.target;
-          bit hit = 1;
-          if (e.kind == 3) hit = indirect_serves(ring, w, kind, target);
-          if (hit && !pred_off) begin
-            out.early_hit = 1;
-            out.early_offset = w;
-            out.early_type = kind;
-            out.early_target = target;
-          end
-          break;
-        end
-      end
+      lk_ind_off[ring] = ind_off;
+      lk_ind_either[ring] = ind_off_pending && ind_off_next != ind_off;
     endfunction
 
-    function void final_prediction(longint lookup_at);
-      int ring;
-      if (lookup_at < 0) return;
-      ring = lookup_at % 8;
-      if (!lk_valid[ring] || lk_edge[ring] != lookup_at) return;
-      out.final_valid = 1;
-      out.final_gen = lk_gen[ring];
+    // The first visible branch decides. Early sees L0 alone, final sees L0 ahead of main.
+    function prediction_t predict(int ring, bit final_stage, bit indirect_off);
+      prediction_t result = '0;
       for (int w = 0; w < 16; w++) begin
-        if (lk_l0_hit[ring][w] || lk_main_hit[ring][w]) begin
+        if (lk_l0_hit[ring][w] || final_stage && lk_main_hit[ring][w]) begin
           logic [1:0] kind;
           logic [45:0] target;
           bit hit = 1;
@@ -625,23 +638,72 @@
             kind = lk_main[ring][w].kind;
             target = {lk_packet[ring][41:38], lk_main[ring][w].offset};
           end
-          if (kind == 3) hit = indirect_serves(ring, w, kind, target);
+          if (kind == 3) hit = !indirect_off && indirect_serves(ring, w, kind, target);
           if (hit && !pred_off) begin
-            out.final_hit = 1;
-            out.final_offset = w;
-            out.final_type = kind;
-            out.final_target = target;
-            final_hits++;
+            result.hit = 1;
+            result.offset = w;
+            result.kind = kind;
+            result.target = target;
           end
           break;
         end
       end
+      return result;
+    endfunction
+
+    function void early_prediction(longint lookup_at);
+      int ring;
+      early_either = 0;
+      if (lookup_at < 0) return;
+      ring = lookup_at % 8;
+      if (!lk_valid[ring] || lk_edge[ring] != lookup_at) return;
+      for (int v = 0; v < 2; v++) early_by_value[v] = predict(ring, 0, v);
+      early_lookup = lookup_at;
+      early_ind_off = lk_ind_off[ring];
+      early_either = lk_ind_either[ring];
+      out.early_valid = 1;
+      {out.early_hit, out.early_offset, out.early_type, out.early_target} =
+        early_by_value[early_ind_off];
+    endfunction
+
+    function void final_prediction(longint lookup_at);
+      int ring;
+      final_either = 0;
+      if (lookup_at < 0) return;
+      ring = lookup_at % 8;
+      if (!lk_valid[ring] || lk_edge[ring] != lookup_at) return;
+      for (int v = 0; v < 2; v++) final_by_value[v] = predict(ring, 1, v);
+      final_lookup = lookup_at;
+      final_ind_off = lk_ind_off[ring];
+      final_either = lk_ind_either[ring];
+      out.final_valid = 1;
+      out.final_gen = lk_gen[ring];
+      {out.final_hit, out.final_offset, out.final_type, out.final_target} =
+        final_by_value[final_ind_off];
+      if (out.final_hit) final_hits++;
       final_addr = {lk_packet[ring], lk_offset[ring]};
       final_slot = lk_slot[ring];
       final_hist = lk_hist[ring];
       lk_valid[ring] = 0;
     endfunction
 
+    // A lookup that sampled inside a CTRL write and whose predictions show the other IND_OFF
+    // value. Outputs, FINAL_HITS and this edge's register record follow that value.
+    function void early_takes_other_value();
+      early_ind_off = !early_ind_off;
+      {out.early_hit, out.early_offset, out.early_type, out.early_target} =
+        early_by_value[early_ind_off];
+    endfunction
+
+    function void final_takes_other_value();
+      final_ind_off = !final_ind_off;
+      final_hits = final_hits - 32'(out.final_hit);
+      {out.final_hit, out.final_offset, out.final_type, out.final_target} =
+        final_by_value[final_ind_off];
+      final_hits = final_hits + 32'(out.final_hit);
+      hist_reg[(hist_next + HISTORY - 1) % HISTORY][REG_FINAL_HITS] = final_hits;
+    endfunction
+
     // L0 fill of the lookup accepted at the given edge, with its drop rules
     function void l0_fill(longint lookup_at);
       int ring;
@@ -967,7 +1029,7 @@
     function logic [31:0] register_value(int index);
       case (index)
         REG_ID:         return 32'h4254_4231;
-        REG_CTRL:       return {31'd0, pred_off};
+        REG_CTRL:       return {30'd0, ind_off, pred_off};
         REG_STATUS:     return status_value(scrub_rows_read);
         REG_LOOKUPS:    return lookups;
         REG_FINAL_HITS: return final_hits;
--- a/tb/btb_tb.sv
+++ b/tb/btb_tb.sv
@@ -438,6 +438,65 @@
     end
   endfunction
 
+  // Each prediction is matched to the IND_OFF values under which the model gives it. The early
+  // and final predictions of one lookup must share a value, and outside a CTRL write's window
+  // it must be the value the lookup sampled. Inside the window the model then follows the
+  // value seen, FINAL_HITS included.
+  bit [1:0]      early_fits [8];
+  longint        early_fits_lookup [8];
+  int            window_lookups;
+  int            window_new_value;
+
+  function automatic bit [1:0] fitting_values(prediction_t got, prediction_t when_on,
+                                              prediction_t when_off);
+    return {got === when_on, got === when_off};
+  endfunction
+
+  function automatic string values_text(bit [1:0] values);
+    return values == 2'b11 ? "0 or 1" : values == 2'b10 ? "1" : values == 2'b01 ? "0" : "neither";
+  endfunction
+
+  function automatic void check_ind_off();
+    prediction_t got;
+    bit [1:0] fits;
+    bit [1:0] allowed;
+    bit [1:0] shared;
+    int ring;
+
+    if (model.out.early_valid && seen.early_valid === 1'b1) begin
+      got = {seen.early_hit, seen.early_offset, seen.early_type, seen.early_target};
+      fits = fitting_values(got, model.early_by_value[1], model.early_by_value[0]);
+      ring = int'(model.early_lookup % 8);
+      early_fits[ring] = fits;
+      early_fits_lookup[ring] = model.early_lookup;
+      if (model.early_either && fits == 2'(2'b01 << !model.early_ind_off))
+        model.early_takes_other_value();
+    end
+
+    if (!model.out.final_valid || seen.final_valid !== 1'b1) return;
+    got = {seen.final_hit, seen.final_offset, seen.final_type, seen.final_target};
+    fits = fitting_values(got, model.final_by_value[1], model.final_by_value[0]);
+    ring = int'(model.final_lookup % 8);
+    if (early_fits_lookup[ring] != model.final_lookup) return;
+
+    // a prediction that fits no value differs for another reason, which the outputs check reports
+    if (fits == 0 || early_fits[ring] == 0) return;
+    allowed = model.final_either ? 2'b11 : 2'(2'b01 << model.final_ind_off);
+    shared = early_fits[ring] & fits & allowed;
+    if (shared == 0) begin
+      fail($sformatf("lookup accepted at edge %0d: early prediction fits IND_OFF %s, final %s, %s",
+                     model.final_lookup, values_text(early_fits[ring]), values_text(fits),
+                     model.final_either ? "inside a CTRL write, so they must share one" :
+                     $sformatf("and it sampled %0d", model.final_ind_off)));
+      return;
+    end
+    if (model.final_either && model.final_by_value[0] !== model.final_by_value[1]) begin
+      window_lookups++;
+      if (!shared[model.final_ind_off]) window_new_value++;
+    end
+    if (!shared[model.final_ind_off]) model.final_takes_other_value();
+  endfunction
+
   function automatic void core_step();
     core_inputs_t in;
     bit accepted;
@@ -467,6 +526,7 @@
     seen = dut_outputs();
 
     if (model.known) begin
+      check_ind_off();
       compare_outputs();
       if (model.errors > 0) begin
         fail($sformatf("model assertion: %s", model.last_error));
@@ -551,7 +611,12 @@
   function automatic void apply_write(apb_request_t request);
     int index = register_index(request.addr);
     case (index)
-      REG_CTRL:       if (request.strb[0]) model.pred_off = request.data[0];
+      REG_CTRL: begin
+        if (request.strb[0]) begin
+          model.pred_off = request.data[0];
+          model.ind_off = request.data[1];
+        end
+      end
       REG_SLOT_SEL:   if (request.strb[0]) model.slot_sel = request.data[4:0];
       REG_LOOKUPS:    model.lookups = 0;
       REG_FINAL_HITS: model.final_hits = 0;
@@ -647,6 +712,11 @@
   function automatic void apb_start();
     if (apb_queue.size() == 0 || !apb_rst_n) return;
     apb_current = apb_queue.pop_front();
+    if (apb_current.write && register_index(apb_current.addr) == REG_CTRL &&
+        apb_current.strb[0]) begin
+      model.ind_off_pending = 1;
+      model.ind_off_next = apb_current.data[1];
+    end
     apb_psel = 1;
     apb_penable = 0;
     apb_pwrite = apb_current.write;
@@ -661,6 +731,7 @@
 
   function automatic void apb_finish(logic [31:0] data, bit err);
     int slot = apb_current.ticket % 64;
+    model.ind_off_pending = 0;
     apb_result_data[slot] = data;
     apb_result_err[slot] = err;
     apb_finished++;
@@ -702,6 +773,8 @@
           slot_sel_alternative_valid = 1;
           slot_sel_alternative = apb_current.data[4:0];
         end
+        if (model.ind_off_pending)
+          fail("a CTRL write cut short by the APB reset leaves IND_OFF unknown to the model");
         apb_finish(0, 0);
       end
       apb_drive_idle();
@@ -969,6 +1042,9 @@
     $display("FIGURE cycles %0d", cycles);
     $display("%0d lookups, %0d resolutions, %0d recycles, %0d APB accesses checked",
              lookups_seen, updates_seen, acks_seen, apb_checked);
+    if (window_lookups > 0)
+      $display("%0d lookups inside CTRL writes depended on IND_OFF, %0d of them saw the new value",
+               window_lookups, window_new_value);
     if (failures == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d failures", failures);
     $finish;
@@ -1803,13 +1879,13 @@
 
     // CTRL and its strobe
     apb_expect_value(12'h004, 0, "CTRL after reset");
-    apb_expect(1, 12'h004, 32'hffff_ffff, 0, "CTRL write");
-    apb_expect_value(12'h004, 1, "CTRL reads bit 0 only");
+    apb_expect(1, 12'h004, 32'hffff_fffd, 0, "CTRL write");
+    apb_expect_value(12'h004, 1, "CTRL reads PRED_OFF alone");
     apb_expect(1, 12'h004, 32'h0, 0, "CTRL write without strobes", 4'h0);
     apb_expect_value(12'h004, 1, "CTRL kept without strobe 0");
     apb_expect(1, 12'h005, 32'h0, 0, "CTRL write with strobes 3 to 1", 4'he);
     apb_expect_value(12'h004, 1, "CTRL kept without strobe 0");
-    apb_expect(1, 12'h006, 32'hffff_fffe, 0, "CTRL write with strobe 0", 4'h1);
+    apb_expect(1, 12'h006, 32'hffff_fffc, 0, "CTRL write with strobe 0", 4'h1);
     apb_expect_value(12'h007, 0, "CTRL cleared");
 
     // SLOT_SEL and its strobe
@@ -2748,6 +2824,350 @@
   endtask
 
   // ------------------------------------------------------------------
+  // IND_OFF: indirect-kind winners miss while lookups stream
+
+  typedef struct {
+    logic [45:0] addr;
+    logic [15:0] hist;
+    bit          hit;
+    bit          indirect;
+    logic [1:0]  kind;
+    logic [45:0] target;
+    int          word;
+    string       label;
+  } probe_t;
+
+  localparam logic [4:0] PROBE_SLOT = 5'd6;
+
+  // hit is the prediction with IND_OFF at 0, and indirect marks a winner stored as type 3
+  probe_t      probes [$];
+  logic [41:0] probe_packets [5];
+  logic [15:0] probe_hists [5];
+  bit          ctrl_settled;
+  bit          ind_off_value;
+  bit          registers_done;
+  int          probe_hits;
+  int          indirect_first;
+
+  function automatic void add_probe(int packet, int offset, bit hit, bit indirect, logic [1:0] kind,
+                                    logic [45:0] target, int word, string label,
+                                    logic [15:0] hist_flip = 0);
+    probe_t probe;
+    probe.addr = branch_at(probe_packets[packet], offset);
+    probe.hist = probe_hists[packet] ^ hist_flip;
+    probe.hit = hit;
+    probe.indirect = indirect;
+    probe.kind = hit ? kind : 2'd0;
+    probe.target = hit ? target : 46'd0;
+    probe.word = hit ? word : -1;
+    probe.label = label;
+    probes.push_back(probe);
+  endfunction
+
+  // one resolution that the probes then look for
+  function automatic void add_branch(int packet, int word, logic [1:0] kind, bit far,
+                                     output logic [45:0] target);
+    logic [45:0] addr = branch_at(probe_packets[packet], word);
+    target = far ? far_target(addr) : near_target(addr, {random32(), random32()});
+    train(addr, PROBE_SLOT, probe_hists[packet], target, kind);
+  endfunction
+
+  // Four packets that mix near direct, far direct and indirect branches. Each branch is the
+  // first of its quarter, so the warm-up lookups bring every one into L0.
+  task automatic train_probes(bit new_packets = 1);
+    logic [45:0] target;
+    probes.delete();
+    for (int i = 0; i < 5 && new_packets; i++) begin
+      probe_packets[i] = {random32(), 2'(i), 8'h31 + 8'(i * 40)};
+      probe_hists[i] = {8'h00, 8'(i * 7 + 3)};
+    end
+
+    add_branch(0, 1, 1, 0, target);
+    add_probe(0, 0, 1, 0, 1, target, 1, "near conditional");
+    add_branch(0, 6, 3, 1, target);
+    add_probe(0, 2, 1, 1, 3, target, 6, "indirect after a near branch");
+    add_probe(0, 2, 0, 1, 0, 0, -1, "indirect without its history", 16'h0011);
+    add_branch(0, 9, 2, 1, target);
+    add_probe(0, 7, 1, 1, 2, target, 9, "far unconditional");
+    add_branch(0, 13, 2, 0, target);
+    add_probe(0, 10, 1, 0, 2, target, 13, "near unconditional after far branches");
+
+    add_branch(1, 0, 1, 1, target);
+    add_probe(1, 0, 1, 1, 1, target, 0, "far conditional hiding a near branch");
+    add_branch(1, 5, 2, 0, target);
+    add_probe(1, 1, 1, 0, 2, target, 5, "near unconditional after a far branch");
+    add_branch(1, 11, 3, 1, target);
+    add_probe(1, 6, 1, 1, 3, target, 11, "indirect at word 11");
+
+    add_branch(2, 3, 3, 1, target);
+    indirect_first = probes.size();
+    add_probe(2, 0, 1, 1, 3, target, 3, "indirect hiding a near branch");
+    add_branch(2, 4, 1, 0, target);
+    add_probe(2, 4, 1, 0, 1, target, 4, "near conditional after an indirect branch");
+
+    add_branch(3, 12, 1, 0, target);
+    add_probe(3, 12, 1, 0, 1, target, 12, "near conditional in quarter 3");
+    add_branch(3, 14, 3, 1, target);
+    add_probe(3, 13, 1, 1, 3, target, 14, "indirect behind it in quarter 3");
+    add_probe(3, 15, 0, 0, 0, 0, -1, "past every branch");
+    wait_updates_done();
+
+    foreach (probes[i]) begin
+      push_lookup(probes[i].addr, PROBE_SLOT, probes[i].hist);
+      push_idle(5);
+    end
+    wait_quiet();
+  endtask
+
+  function automatic bit probe_hit(probe_t probe, bit value);
+    return probe.hit && !(probe.indirect && value);
+  endfunction
+
+  // Lookup of a probe. A judged lookup has its predictions checked at the ports for the given
+  // IND_OFF value, early and final alike, since every branch sits in L0 as well.
+  function automatic void push_probe(probe_t probe, bit value, bit judged);
+    fetch_item_t item = lookup_item(probe.addr, PROBE_SLOT, probe.hist,
+                                    $sformatf("%s, IND_OFF %0d", probe.label, value));
+    if (judged) begin
+      bit hit = probe_hit(probe, value);
+      item.early_mode = hit ? EXPECT_HIT : EXPECT_MISS;
+      item.early_type = probe.kind;
+      item.early_target = probe.target;
+      item.final_mode = item.early_mode;
+      item.final_type = probe.kind;
+      item.final_target = probe.target;
+      item.word = hit ? probe.word : -1;
+      if (hit) probe_hits++;
+    end
+    push_fetch(item);
+  endfunction
+
+  function automatic probe_t pick_probe(int indirect_percent);
+    probe_t probe;
+    bit want_indirect = chance(indirect_percent);
+    do probe = probes[below(probes.size())]; while (probe.indirect != want_indirect);
+    return probe;
+  endfunction
+
+  // Lookups on every cycle until the register sequence is done. Those that sample IND_OFF
+  // clear of a CTRL write carry expectations; inside one, mostly indirect-kind winners are
+  // looked up, which are the lookups that the agreement check can judge.
+  task automatic stream_until_registers_done(int indirect_percent = 50);
+    while (!registers_done) begin
+      push_probe(pick_probe(ctrl_settled ? indirect_percent : 80), ind_off_value, ctrl_settled);
+      tick();
+    end
+  endtask
+
+  task automatic stream_probes(int count, bit judged = 1);
+    repeat (count) begin
+      push_probe(pick_probe(50), ind_off_value, judged);
+      tick();
+    end
+  endtask
+
+  // A CTRL write with lookups in flight. Expectations stop before its setup phase and resume
+  // once it has completed.
+  task automatic ctrl_write_in_stream(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hf);
+    ctrl_settled = 0;
+    tick(2);
+    apb_write(addr, data, strb);
+    if (strb[0]) ind_off_value = data[1];
+    tick(2);
+    ctrl_settled = 1;
+  endtask
+
+  task automatic check_every_probe(bit value, bit pred_off = 0);
+    foreach (probes[i]) begin
+      if (pred_off)
+        push_expect(probes[i].addr, PROBE_SLOT, probes[i].hist, EXPECT_MISS, EXPECT_MISS, 0, 0, -1,
+                    $sformatf("%s, PRED_OFF with IND_OFF %0d", probes[i].label, value));
+      else
+        push_probe(probes[i], value, 1);
+    end
+    wait_quiet();
+  endtask
+
+  // The run's parts follow one another, each from a core reset of its own. The agents are
+  // emptied and the reset is held until the core has left ready, as at power-up, so that the
+  // next part's start takes a fresh lookup at F0.
+  task automatic next_part();
+    wait_quiet();
+    fetch_queue.delete();
+    fetch_busy = 0;
+    rst_n = 0;
+    tick(20);
+  endtask
+
+  task automatic test_ind_off();
+    logic [31:0] data;
+    logic [45:0] target;
+    int hits_before;
+
+    start_core();
+    train_probes();
+    check_every_probe(0);
+
+    // IND_OFF set and cleared several times, with strobes and byte offsets, while lookups stream
+    registers_done = 0;
+    fork
+      begin
+        tick(40);
+        ctrl_write_in_stream(12'h004, 32'h2);
+        apb_expect_value(12'h004, 2, "CTRL with IND_OFF set");
+        tick(40);
+        ctrl_write_in_stream(12'h004, 32'h0, 4'he);
+        apb_expect_value(12'h004, 2, "CTRL kept without strobe 0");
+        tick(40);
+        ctrl_write_in_stream(12'h005, 32'hffff_fff0);
+        apb_expect_value(12'h006, 0, "CTRL with IND_OFF cleared");
+        tick(40);
+        ctrl_write_in_stream(12'h006, 32'hffff_fffe, 4'h1);
+        apb_expect_value(12'h007, 2, "CTRL set with strobe 0 alone");
+        tick(40);
+        ctrl_write_in_stream(12'h004, 32'h0);
+        ctrl_write_in_stream(12'h004, 32'h2);
+        ctrl_write_in_stream(12'h004, 32'h0);
+        apb_expect_value(12'h004, 0, "CTRL after writes back to back");
+        tick(40);
+        ctrl_write_in_stream(12'h007, 32'h0000_0002, 4'h1);
+        apb_read(12'h004, data);
+        tick(40);
+        registers_done = 1;
+      end
+    join_none
+    stream_until_registers_done();
+    wait_quiet();
+
+    // PRED_OFF with and without IND_OFF, nothing in flight
+    apb_write(12'h004, 32'h3);
+    apb_expect_value(12'h004, 3, "CTRL with both bits set");
+    check_every_probe(1, 1);
+    apb_write(12'h004, 32'h1);
+    apb_expect_value(12'h004, 1, "CTRL with PRED_OFF alone");
+    check_every_probe(0, 1);
+    apb_write(12'h004, 32'h2);
+    ind_off_value = 1;
+    check_every_probe(1);
+
+    // the tables work as usual under IND_OFF: an indirect target rewritten and a new packet
+    add_branch(2, 3, 3, 1, target);
+    probes[indirect_first].target = target;
+    add_branch(4, 7, 3, 1, target);
+    add_probe(4, 0, 1, 1, 3, target, 7, "indirect trained under IND_OFF");
+    add_branch(4, 10, 2, 0, target);
+    add_probe(4, 8, 1, 0, 2, target, 10, "near branch trained under IND_OFF");
+    wait_updates_done();
+    for (int pass = 0; pass < 2; pass++) begin
+      push_probe(probes[probes.size() - 2], 1, pass == 1);
+      push_idle(5);
+      push_probe(probes[probes.size() - 1], 1, pass == 1);
+      push_idle(5);
+    end
+    wait_quiet();
+
+    // FINAL_HITS counts the hits reported, and none of the suppressed ones
+    apb_write(12'h010, 0);
+    probe_hits = 0;
+    stream_probes(96);
+    wait_quiet();
+    apb_expect_value(12'h010, 32'(probe_hits), "FINAL_HITS under IND_OFF");
+    hits_before = probe_hits;
+
+    // cleared again, the branches trained under IND_OFF predict from L0 and main
+    apb_write(12'h004, 32'h0);
+    ind_off_value = 0;
+    check_every_probe(0);
+    apb_expect_value(12'h010, 32'(probe_hits), "FINAL_HITS after IND_OFF is cleared");
+    if (probe_hits - hits_before != probes.size() - 2)
+      fail($sformatf("%0d of %0d probes expected to hit with IND_OFF clear", probe_hits - hits_before,
+                     probes.size() - 2));
+  endtask
+
+  // core reset in mid-traffic with IND_OFF set: it reads 0 afterwards and indirect branches hit
+  task automatic test_ind_off_core_reset();
+    longint first;
+
+    start_core();
+    train_probes();
+    apb_write(12'h004, 32'h2);
+    ind_off_value = 1;
+    apb_expect_value(12'h004, 2, "CTRL with IND_OFF set");
+    stream_probes(150);
+
+    // the last lookups before the reset are lost in it, so they carry no expectations
+    stream_probes(6, 0);
+    rst_n = 0;
+    stream_probes(3, 0);
+    fetch_queue.delete();
+    fetch_busy = 0;
+    push_expect(probes[indirect_first].addr, PROBE_SLOT, probes[indirect_first].hist, EXPECT_MISS,
+                EXPECT_MISS, 0, 0, -1, "indirect probe held through the core reset");
+    tick(20);
+    apb_expect(0, 12'h004, 0, 1, "CTRL read during the core reset");
+    apb_expect(1, 12'h004, 32'h2, 1, "CTRL write during the core reset");
+    rst_n = 1;
+    while (!model.ready) tick();
+    first = model.first_ready;
+    tick();
+    if (last_lookup_edge != first)
+      fail($sformatf("held lookup accepted at edge %0d, F0 is %0d", last_lookup_edge, first));
+    ind_off_value = 0;
+    apb_expect_value(12'h004, 0, "CTRL after the core reset");
+
+    // the clear emptied the tables: the same packets trained again, and every branch predicts
+    wait_edge(first + 258);
+    foreach (probes[i]) begin
+      push_expect(probes[i].addr, PROBE_SLOT, probes[i].hist, EXPECT_MISS, EXPECT_MISS, 0, 0, -1,
+                  $sformatf("%s, after the clear", probes[i].label));
+      push_idle(2);
+    end
+    wait_quiet();
+    train_probes(0);
+    check_every_probe(0);
+    stream_probes(100);
+  endtask
+
+  // APB reset in mid-traffic with IND_OFF set: the core keeps it, and suppression continues
+  task automatic test_ind_off_apb_reset();
+    logic [31:0] data;
+
+    start_core();
+    train_probes();
+    apb_write(12'h004, 32'h2);
+    ind_off_value = 1;
+    apb_write(12'h020, 32'h15);
+
+    registers_done = 0;
+    fork
+      begin
+        tick(60);
+        fork
+          apb_write(12'h020, 32'h0a);
+        join_none
+        #14.0;
+        @(negedge apb_clk);
+        apb_reset_request = 6;
+        @(negedge apb_clk);
+        apb_expect_value(12'h004, 2, "CTRL in the first access after the APB reset");
+        apb_read(12'h020, data);
+        if (data !== 32'h15 && data !== 32'h0a)
+          fail($sformatf("SLOT_SEL %08h after the APB reset", data));
+        apb_expect_value(12'h000, 32'h4254_4231, "ID after the APB reset");
+        tick(60);
+
+        // the APB side still writes IND_OFF
+        ctrl_write_in_stream(12'h004, 32'h0);
+        apb_expect_value(12'h004, 0, "CTRL cleared after the APB reset");
+        tick(60);
+        registers_done = 1;
+      end
+    join_none
+    stream_until_registers_done();
+    wait_quiet();
+  endtask
+
+  // ------------------------------------------------------------------
   // run
 
   initial begin
@@ -2804,6 +3224,11 @@
     slot_sel_alternative_valid = 0;
     slot_sel_alternative = 0;
     stream_on = 0;
+    window_lookups = 0;
+    window_new_value = 0;
+    for (int i = 0; i < 8; i++) early_fits_lookup[i] = -1;
+    ctrl_settled = 1;
+    ind_off_value = 0;
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
@@ -2857,6 +3282,13 @@
       "scrub_loop": test_scrub_loop();
       "far_branch": test_far_branch();
       "recycle_wrap": test_recycle_wrap();
+      "ind_off": begin
+        test_ind_off();
+        next_part();
+        test_ind_off_core_reset();
+        next_part();
+        test_ind_off_apb_reset();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
