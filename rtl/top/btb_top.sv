// Lowland-BTB top level with the four banks, the hub, the indirect table and the registers
// The core reset is synchronized and then released in two steps. One register drives the banks'
// reset at k+2, which each bank registers again, and a separate chain releases the fetch port,
// the scheduler and the epoch logic after the banks, so fetch_ready rises at k+4. The APB side
// and its responder have their own reset, synchronized in each clock domain.
module btb_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [35:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [35:0] scan_out,

  input  logic        fetch_valid,
  output logic        fetch_ready,
  input  logic [45:0] fetch_addr,
  input  logic [4:0]  fetch_slot,
  input  logic [15:0] fetch_hist,

  output logic        pred_early_valid,
  output logic        pred_early_hit,
  output logic [3:0]  pred_early_offset,
  output logic [1:0]  pred_early_type,
  output logic [45:0] pred_early_target,
  output logic        pred_final_valid,
  output logic        pred_final_hit,
  output logic [3:0]  pred_final_offset,
  output logic [1:0]  pred_final_type,
  output logic [45:0] pred_final_target,
  output logic [2:0]  pred_final_gen,

  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [45:0] upd_addr,
  input  logic [4:0]  upd_slot,
  input  logic [2:0]  upd_gen,
  input  logic [15:0] upd_hist,
  input  logic [45:0] upd_target,
  input  logic [1:0]  upd_type,
  input  logic        upd_taken,

  input  logic        slot_req,
  input  logic [4:0]  slot_id,
  output logic        slot_ack,

  input  logic        apb_psel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  // reset sequencer
  logic       core_sync_rst_n;
  logic       bank_rst_q;
  logic       bank_rst_n;
  logic [1:0] release_q;
  logic       core_rst_n;
  logic       apb_side_rst_n;
  logic       responder_rst_n;

  btb_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_sync_rst_n)
  );

  always_ff @(posedge clk) begin
    bank_rst_q <= core_sync_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!core_sync_rst_n) begin
      release_q <= 2'b00;
    end else begin
      release_q <= {release_q[0], 1'b1};
    end
  end

  // The synchronizer output resets the hub directly as well, so that the ready and valid outputs
  // fall at j+2 and not one edge later.
  assign bank_rst_n = bank_rst_q | test_mode;
  assign core_rst_n = core_sync_rst_n & (release_q[1] | test_mode);

  btb_reset_sync u_apb_reset_sync (
    .clk         (apb_clk),
    .async_rst_n (apb_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (apb_side_rst_n)
  );

  btb_reset_sync u_responder_reset_sync (
    .clk         (clk),
    .async_rst_n (apb_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (responder_rst_n)
  );

  // Scan chains 0 to 3 are the top's own and are stitched after synthesis.
  assign scan_out[3:0] = 4'd0;

  // fetch stage
  logic        lookup_valid;
  logic [45:0] lookup_addr;
  logic [4:0]  lookup_slot;
  logic [15:0] lookup_hist;
  logic [2:0]  lookup_gen;

  logic        early_valid;
  logic        early_found;
  logic [3:0]  early_offset;
  logic [1:0]  early_kind;
  logic [45:0] early_address;
  logic        final_valid;
  logic        final_found;
  logic [3:0]  final_offset;
  logic [1:0]  final_kind;
  logic [45:0] final_address;
  logic [2:0]  final_gen;

  btb_fetch_stage u_fetch_stage (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .fetch_valid       (fetch_valid),
    .fetch_ready       (fetch_ready),
    .fetch_addr        (fetch_addr),
    .fetch_slot        (fetch_slot),
    .fetch_hist        (fetch_hist),
    .lookup_valid      (lookup_valid),
    .lookup_addr       (lookup_addr),
    .lookup_slot       (lookup_slot),
    .lookup_hist       (lookup_hist),
    .early_valid       (early_valid),
    .early_hit         (early_found),
    .early_offset      (early_offset),
    .early_type        (early_kind),
    .early_target      (early_address),
    .final_valid       (final_valid),
    .final_hit         (final_found),
    .final_offset      (final_offset),
    .final_type        (final_kind),
    .final_target      (final_address),
    .final_gen         (final_gen),
    .pred_early_valid  (pred_early_valid),
    .pred_early_hit    (pred_early_hit),
    .pred_early_offset (pred_early_offset),
    .pred_early_type   (pred_early_type),
    .pred_early_target (pred_early_target),
    .pred_final_valid  (pred_final_valid),
    .pred_final_hit    (pred_final_hit),
    .pred_final_offset (pred_final_offset),
    .pred_final_type   (pred_final_type),
    .pred_final_target (pred_final_target),
    .pred_final_gen    (pred_final_gen)
  );

  // epochs
  logic       sweep_done;
  logic       sweep_running;
  logic       sweep_running_next;
  logic [4:0] check_slot;
  logic [2:0] check_gen;
  logic       check_bump;
  logic [4:0] slot_select;
  logic [2:0] info_gen;
  logic [2:0] info_old;
  logic [2:0] info_new;
  logic       epoch_valid;
  logic [4:0] epoch_slot;
  logic [2:0] epoch_gen;

  btb_epoch u_epoch (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .slot_req           (slot_req),
    .slot_id            (slot_id),
    .slot_ack           (slot_ack),
    .sweep_done         (sweep_done),
    .sweep_running      (sweep_running),
    .sweep_running_next (sweep_running_next),
    .lookup_slot        (lookup_slot),
    .lookup_gen         (lookup_gen),
    .check_slot         (check_slot),
    .check_gen          (check_gen),
    .check_bump         (check_bump),
    .info_slot          (slot_select),
    .info_gen           (info_gen),
    .info_old           (info_old),
    .info_new           (info_new),
    .epoch_valid        (epoch_valid),
    .epoch_slot         (epoch_slot),
    .epoch_gen          (epoch_gen)
  );

  // update queue
  logic        next_valid;
  logic [45:0] next_addr;
  logic [4:0]  next_slot;
  logic [2:0]  next_gen;
  logic [15:0] next_hist;
  logic [45:0] next_target;
  logic [1:0]  next_type;
  logic        next_taken;
  logic        take;
  logic        staged;
  logic        leave;
  logic        next_recycled;
  logic [3:0]  waiting;

  btb_update_queue u_update_queue (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_addr      (upd_addr),
    .upd_slot      (upd_slot),
    .upd_gen       (upd_gen),
    .upd_hist      (upd_hist),
    .upd_target    (upd_target),
    .upd_type      (upd_type),
    .upd_taken     (upd_taken),
    .next_valid    (next_valid),
    .next_addr     (next_addr),
    .next_slot     (next_slot),
    .next_gen      (next_gen),
    .next_hist     (next_hist),
    .next_target   (next_target),
    .next_type     (next_type),
    .next_taken    (next_taken),
    .take          (take),
    .staged        (staged),
    .leave         (leave),
    .next_recycled (next_recycled),
    .epoch_valid   (epoch_valid),
    .epoch_slot    (epoch_slot),
    .waiting       (waiting)
  );

  // scheduler and request bus
  logic            req_lookup;
  logic [3:0][2:0] req_op;
  logic [7:0]      req_row;
  logic [41:0]     req_pkt;
  logic [4:0]      req_slot;
  logic [2:0]      req_gen;
  logic [3:0][3:0] req_mask;
  logic [11:0]     req_tag;
  logic [1:0]      req_pos;
  logic [1:0]      req_type;
  logic [41:0]     req_offset;

  logic            ind_lookup;
  logic [2:0]      ind_op;
  logic [7:0]      ind_row;
  logic [7:0]      ind_tag;
  logic [4:0]      ind_slot;
  logic [2:0]      ind_gen;
  logic [3:0]      ind_offset;
  logic            ind_fill;
  logic [1:0]      ind_type;
  logic [45:0]     ind_target;

  logic            clear_done;
  logic [7:0]      scrub_row;
  logic            update_issued;
  logic            update_dropped;

  btb_maint_sched u_maint_sched (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .port_open          (fetch_ready),
    .lookup_valid       (lookup_valid),
    .lookup_addr        (lookup_addr),
    .lookup_slot        (lookup_slot),
    .lookup_hist        (lookup_hist),
    .lookup_gen         (lookup_gen),
    .next_valid         (next_valid),
    .next_addr          (next_addr),
    .next_slot          (next_slot),
    .next_gen           (next_gen),
    .next_hist          (next_hist),
    .next_target        (next_target),
    .next_type          (next_type),
    .next_taken         (next_taken),
    .take               (take),
    .staged             (staged),
    .leave              (leave),
    .next_recycled      (next_recycled),
    .check_slot         (check_slot),
    .check_gen          (check_gen),
    .check_bump         (check_bump),
    .sweep_running_next (sweep_running_next),
    .sweep_done         (sweep_done),
    .req_lookup         (req_lookup),
    .req_op             (req_op),
    .req_row            (req_row),
    .req_pkt            (req_pkt),
    .req_slot           (req_slot),
    .req_gen            (req_gen),
    .req_mask           (req_mask),
    .req_tag            (req_tag),
    .req_pos            (req_pos),
    .req_type           (req_type),
    .req_offset         (req_offset),
    .ind_lookup         (ind_lookup),
    .ind_op             (ind_op),
    .ind_row            (ind_row),
    .ind_tag            (ind_tag),
    .ind_slot           (ind_slot),
    .ind_gen            (ind_gen),
    .ind_offset         (ind_offset),
    .ind_fill           (ind_fill),
    .ind_type           (ind_type),
    .ind_target         (ind_target),
    .clear_done         (clear_done),
    .scrub_row          (scrub_row),
    .update_issued      (update_issued),
    .update_dropped     (update_dropped)
  );

  // indirect table
  logic        ind_hit;
  logic [3:0]  ind_word;
  logic [1:0]  ind_result_type;
  logic [45:0] ind_result_target;

  btb_indirect u_indirect (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ind_lookup    (ind_lookup),
    .ind_op        (ind_op),
    .ind_row       (ind_row),
    .ind_tag       (ind_tag),
    .ind_slot      (ind_slot),
    .ind_gen       (ind_gen),
    .ind_offset    (ind_offset),
    .ind_fill      (ind_fill),
    .ind_type      (ind_type),
    .ind_target    (ind_target),
    .epoch_valid   (epoch_valid),
    .epoch_slot    (epoch_slot),
    .epoch_gen     (epoch_gen),
    .result_hit    (ind_hit),
    .result_word   (ind_word),
    .result_type   (ind_result_type),
    .result_target (ind_result_target)
  );

  // banks
  logic [3:0]       early_hit;
  logic [3:0][1:0]  early_pos;
  logic [3:0][1:0]  early_type;
  logic [3:0][45:0] early_target;
  logic [3:0]       res_hit;
  logic [3:0][1:0]  res_pos;
  logic [3:0][1:0]  res_type;
  logic [3:0][45:0] res_target;

  btb_bank u_bank0 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:4]),
    .scan_out     (scan_out[11:4]),
    .req_lookup   (req_lookup),
    .req_op       (req_op[0]),
    .req_row      (req_row),
    .req_pkt      (req_pkt),
    .req_slot     (req_slot),
    .req_gen      (req_gen),
    .req_mask     (req_mask[0]),
    .req_tag      (req_tag),
    .req_pos      (req_pos),
    .req_type     (req_type),
    .req_offset   (req_offset),
    .epoch_valid  (epoch_valid),
    .epoch_slot   (epoch_slot),
    .epoch_gen    (epoch_gen),
    .early_hit    (early_hit[0]),
    .early_pos    (early_pos[0]),
    .early_type   (early_type[0]),
    .early_target (early_target[0]),
    .res_hit      (res_hit[0]),
    .res_pos      (res_pos[0]),
    .res_type     (res_type[0]),
    .res_target   (res_target[0])
  );

  btb_bank u_bank1 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:12]),
    .scan_out     (scan_out[19:12]),
    .req_lookup   (req_lookup),
    .req_op       (req_op[1]),
    .req_row      (req_row),
    .req_pkt      (req_pkt),
    .req_slot     (req_slot),
    .req_gen      (req_gen),
    .req_mask     (req_mask[1]),
    .req_tag      (req_tag),
    .req_pos      (req_pos),
    .req_type     (req_type),
    .req_offset   (req_offset),
    .epoch_valid  (epoch_valid),
    .epoch_slot   (epoch_slot),
    .epoch_gen    (epoch_gen),
    .early_hit    (early_hit[1]),
    .early_pos    (early_pos[1]),
    .early_type   (early_type[1]),
    .early_target (early_target[1]),
    .res_hit      (res_hit[1]),
    .res_pos      (res_pos[1]),
    .res_type     (res_type[1]),
    .res_target   (res_target[1])
  );

  btb_bank u_bank2 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:20]),
    .scan_out     (scan_out[27:20]),
    .req_lookup   (req_lookup),
    .req_op       (req_op[2]),
    .req_row      (req_row),
    .req_pkt      (req_pkt),
    .req_slot     (req_slot),
    .req_gen      (req_gen),
    .req_mask     (req_mask[2]),
    .req_tag      (req_tag),
    .req_pos      (req_pos),
    .req_type     (req_type),
    .req_offset   (req_offset),
    .epoch_valid  (epoch_valid),
    .epoch_slot   (epoch_slot),
    .epoch_gen    (epoch_gen),
    .early_hit    (early_hit[2]),
    .early_pos    (early_pos[2]),
    .early_type   (early_type[2]),
    .early_target (early_target[2]),
    .res_hit      (res_hit[2]),
    .res_pos      (res_pos[2]),
    .res_type     (res_type[2]),
    .res_target   (res_target[2])
  );

  btb_bank u_bank3 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[35:28]),
    .scan_out     (scan_out[35:28]),
    .req_lookup   (req_lookup),
    .req_op       (req_op[3]),
    .req_row      (req_row),
    .req_pkt      (req_pkt),
    .req_slot     (req_slot),
    .req_gen      (req_gen),
    .req_mask     (req_mask[3]),
    .req_tag      (req_tag),
    .req_pos      (req_pos),
    .req_type     (req_type),
    .req_offset   (req_offset),
    .epoch_valid  (epoch_valid),
    .epoch_slot   (epoch_slot),
    .epoch_gen    (epoch_gen),
    .early_hit    (early_hit[3]),
    .early_pos    (early_pos[3]),
    .early_type   (early_type[3]),
    .early_target (early_target[3]),
    .res_hit      (res_hit[3]),
    .res_pos      (res_pos[3]),
    .res_type     (res_type[3]),
    .res_target   (res_target[3])
  );

  // select
  logic pred_off;

  btb_select u_select (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .pred_off      (pred_off),
    .lookup_valid  (lookup_valid),
    .lookup_gen    (lookup_gen),
    .early_hit     (early_hit),
    .early_pos     (early_pos),
    .early_type    (early_type),
    .early_target  (early_target),
    .res_hit       (res_hit),
    .res_pos       (res_pos),
    .res_type      (res_type),
    .res_target    (res_target),
    .ind_hit       (ind_hit),
    .ind_word      (ind_word),
    .ind_type      (ind_result_type),
    .ind_target    (ind_result_target),
    .early_valid   (early_valid),
    .early_found   (early_found),
    .early_offset  (early_offset),
    .early_kind    (early_kind),
    .early_address (early_address),
    .final_valid   (final_valid),
    .final_found   (final_found),
    .final_offset  (final_offset),
    .final_kind    (final_kind),
    .final_address (final_address),
    .final_gen     (final_gen)
  );

  // registers
  btb_apb u_apb (
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_side_rst_n),
    .apb_psel        (apb_psel),
    .apb_pwrite      (apb_pwrite),
    .apb_pindex      (apb_paddr[11:2]),
    .apb_pwdata      (apb_pwdata[4:0]),
    .apb_pstrb       (apb_pstrb[0]),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .responder_rst_n (responder_rst_n),
    .core_rst_n      (core_rst_n),
    .clear_done      (clear_done),
    .sweep_running   (sweep_running),
    .waiting         (waiting),
    .scrub_row       (scrub_row),
    .info_gen        (info_gen),
    .info_old        (info_old),
    .info_new        (info_new),
    .slot_select     (slot_select),
    .pred_off        (pred_off),
    .lookup_event    (lookup_valid),
    .final_hit_event (pred_final_hit),
    .update_event    (update_issued),
    .drop_event      (update_dropped),
    .recycle_event   (slot_ack)
  );

endmodule
