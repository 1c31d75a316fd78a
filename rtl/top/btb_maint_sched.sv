// request bus to the banks and the indirect table, initial clear and maintenance jobs
// From the first slot after release, 256 slots clear one row each of every table. After that a
// free slot carries the write of a job that read three or more slots ago, or starts the next job,
// alternating updates and scrub rows when both wait. The oldest resolution is staged in a register
// with its hashes and entry already worked out, and what a free slot would do is registered from
// the next state, with the staleness, so the bus leaves the hub a few gates away from flops. The
// lookup, if any, owns the bus in its slot.
module btb_maint_sched (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            port_open,

  input  logic            lookup_valid,
  input  logic [45:0]     lookup_addr,
  input  logic [4:0]      lookup_slot,
  input  logic [15:0]     lookup_hist,
  input  logic [2:0]      lookup_gen,

  input  logic            next_valid,
  input  logic [45:0]     next_addr,
  input  logic [4:0]      next_slot,
  input  logic [2:0]      next_gen,
  input  logic [15:0]     next_hist,
  input  logic [45:0]     next_target,
  input  logic [1:0]      next_type,
  input  logic            next_taken,
  output logic            take,
  output logic            staged,
  output logic            leave,
  input  logic            next_recycled,

  output logic [4:0]      check_slot,
  input  logic [2:0]      check_gen,
  input  logic            check_bump,

  input  logic            sweep_running_next,
  output logic            sweep_done,

  output logic            req_lookup,
  output logic [3:0][2:0] req_op,
  output logic [7:0]      req_row,
  output logic [41:0]     req_pkt,
  output logic [4:0]      req_slot,
  output logic [2:0]      req_gen,
  output logic [3:0][3:0] req_mask,
  output logic [11:0]     req_tag,
  output logic [1:0]      req_pos,
  output logic [1:0]      req_type,
  output logic [41:0]     req_offset,

  output logic            ind_lookup,
  output logic [2:0]      ind_op,
  output logic [7:0]      ind_row,
  output logic [7:0]      ind_tag,
  output logic [4:0]      ind_slot,
  output logic [2:0]      ind_gen,
  output logic [3:0]      ind_offset,
  output logic            ind_fill,
  output logic [1:0]      ind_type,
  output logic [45:0]     ind_target,

  output logic            clear_done,
  output logic [7:0]      scrub_row,
  output logic            update_issued,
  output logic            update_dropped
);

  localparam logic [2:0] OpNone   = 3'd0;
  localparam logic [2:0] OpClear  = 3'd1;
  localparam logic [2:0] OpUread  = 3'd2;
  localparam logic [2:0] OpUwrite = 3'd3;
  localparam logic [2:0] OpSread  = 3'd4;
  localparam logic [2:0] OpSwrite = 3'd5;

  logic        slot_active;
  logic [7:0]  clear_row;
  logic        job_active;
  logic        job_update;
  logic [1:0]  job_age;
  logic        last_was_scrub;
  logic        staged_stale;

  // staged update, waiting or being written
  logic [1:0]  staged_bank;
  logic [41:0] staged_pkt;
  logic [4:0]  staged_slot;
  logic [2:0]  staged_gen;
  logic [11:0] staged_tag;
  logic [1:0]  staged_pos;
  logic [1:0]  staged_entry_type;
  logic [41:0] staged_offset;
  logic [7:0]  staged_ind_row;
  logic [7:0]  staged_ind_tag;
  logic        staged_fill;
  logic [1:0]  staged_type;
  logic [45:0] staged_target;

  // lookup hashes and masks
  logic [41:0] lookup_pkt;
  logic [11:0] lookup_tag;
  logic [7:0]  lookup_ind_row;
  logic [7:0]  lookup_ind_tag;

  assign lookup_pkt     = lookup_addr[45:4];
  assign lookup_tag     = lookup_pkt[19:8] ^ lookup_pkt[31:20] ^ {2'b00, lookup_pkt[41:32]};
  assign lookup_ind_row = lookup_pkt[7:0] ^ lookup_hist[7:0] ^ lookup_hist[15:8];
  assign lookup_ind_tag = lookup_pkt[15:8] ^ lookup_pkt[23:16] ^ lookup_hist[15:8];

  // words at or after the offset, a quarter per bank
  assign req_mask = 16'hffff << lookup_addr[3:0];

  // what a free slot would do, registered from the next state
  logic plan_write;
  logic plan_update;
  logic plan_scrub;
  logic plan_update_path;

  function automatic logic [3:0] slot_plan (
    input logic       active,
    input logic       update,
    input logic [1:0] age,
    input logic       waiting_update,
    input logic       sweep,
    input logic       scrub_last
  );
    logic update_first;

    update_first = waiting_update & (!sweep | scrub_last);
    slot_plan    = {active & (age == 2'd3),
                    !active & update_first,
                    !active & sweep & !update_first,
                    active ? update : update_first};
  endfunction

  // slot use
  logic clearing;
  logic free_slot;
  logic job_write;
  logic choose_update;
  logic choose_scrub;

  assign clearing       = slot_active & !clear_done;
  assign free_slot      = slot_active & clear_done & !lookup_valid;
  assign job_write      = free_slot & plan_write;
  assign choose_update  = free_slot & plan_update;
  assign choose_scrub   = free_slot & plan_scrub;
  assign update_issued  = choose_update & !staged_stale;
  assign update_dropped = choose_update & staged_stale;
  assign leave          = choose_update;
  assign sweep_done     = job_write & !job_update & (scrub_row == 8'd255);

  // operation of the slot
  logic [2:0] maint_op;
  logic       bank_only;

  always_comb begin
    if (clearing) begin
      maint_op = OpClear;
    end else if (update_issued) begin
      maint_op = OpUread;
    end else if (choose_scrub) begin
      maint_op = OpSread;
    end else if (job_write) begin
      maint_op = job_update ? OpUwrite : OpSwrite;
    end else begin
      maint_op = OpNone;
    end
  end

  assign bank_only = (maint_op == OpUread) | (maint_op == OpUwrite);

  for (genvar q = 0; q < 4; q++) begin : g_op
    assign req_op[q] = (bank_only & (staged_bank != 2'(q))) ? OpNone : maint_op;
  end

  // request bus
  logic [7:0] maint_row;
  logic [7:0] maint_ind_row;

  assign maint_row     = plan_update_path ? staged_pkt[7:0] : scrub_row;
  assign maint_ind_row = plan_update_path ? staged_ind_row : scrub_row;

  assign req_lookup = lookup_valid & !clearing;
  assign req_row    = clearing ? clear_row : (lookup_valid ? lookup_pkt[7:0] : maint_row);
  assign req_pkt    = lookup_valid ? lookup_pkt : staged_pkt;
  assign req_slot   = lookup_valid ? lookup_slot : staged_slot;
  assign req_gen    = lookup_valid ? lookup_gen : staged_gen;
  assign req_tag    = lookup_valid ? lookup_tag : staged_tag;
  assign req_pos    = staged_pos;
  assign req_type   = staged_entry_type;
  assign req_offset = staged_offset;

  // indirect table
  assign ind_lookup = lookup_valid & !clearing;
  assign ind_op     = maint_op;
  assign ind_row    = clearing ? clear_row : (lookup_valid ? lookup_ind_row : maint_ind_row);
  assign ind_tag    = lookup_valid ? lookup_ind_tag : staged_ind_tag;
  assign ind_slot   = lookup_valid ? lookup_slot : staged_slot;
  assign ind_gen    = lookup_valid ? lookup_gen : staged_gen;
  assign ind_offset = lookup_addr[3:0];
  assign ind_fill   = staged_fill;
  assign ind_type   = staged_type;
  assign ind_target = staged_target;

  // clear and job state
  logic       job_begin;
  logic       job_active_next;
  logic       job_update_next;
  logic [1:0] job_age_next;
  logic       last_next;
  logic       staged_next;
  logic       update_held;

  assign job_begin       = update_issued | choose_scrub;
  assign job_active_next = job_begin | (job_active & !job_write);
  assign job_update_next = job_begin ? update_issued : job_update;
  assign last_next       = choose_update ? 1'b0 : (choose_scrub ? 1'b1 : last_was_scrub);

  always_comb begin
    if (job_begin) begin
      job_age_next = 2'd1;
    end else if (job_active & (job_age != 2'd3)) begin
      job_age_next = job_age + 2'd1;
    end else begin
      job_age_next = job_age;
    end
  end

  // The staging register is taken when it holds neither a waiting update nor one being written.
  assign update_held = (staged & !leave) | update_issued | (job_active & job_update & !job_write);
  assign take        = next_valid & !update_held;
  assign staged_next = take | (staged & !leave);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_active      <= 1'b0;
      clear_row        <= 8'd0;
      clear_done       <= 1'b0;
      job_active       <= 1'b0;
      job_update       <= 1'b0;
      job_age          <= 2'd0;
      last_was_scrub   <= 1'b1;
      scrub_row        <= 8'd0;
      staged           <= 1'b0;
      plan_write       <= 1'b0;
      plan_update      <= 1'b0;
      plan_scrub       <= 1'b0;
      plan_update_path <= 1'b0;
    end else begin
      slot_active    <= port_open;
      job_active     <= job_active_next;
      job_update     <= job_update_next;
      job_age        <= job_age_next;
      last_was_scrub <= last_next;
      staged         <= staged_next;
      {plan_write, plan_update, plan_scrub, plan_update_path} <=
        slot_plan(job_active_next, job_update_next, job_age_next, staged_next, sweep_running_next,
                  last_next);
      if (clearing) begin
        clear_row <= clear_row + 8'd1;
        if (clear_row == 8'd255) begin
          clear_done <= 1'b1;
        end
      end
      if (job_write & !job_update) begin
        scrub_row <= scrub_row + 8'd1;
      end
    end
  end

  // The staleness is judged on the generation as it stands after the edge, so that a bump at
  // that edge counts for the slot it starts. It is held until the next take, because eight
  // bumps while the resolution waits bring the generation back round.
  logic stale_before;

  assign check_slot   = take ? next_slot : staged_slot;
  assign stale_before = take ? next_recycled : staged_stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_stale <= 1'b0;
    end else begin
      staged_stale <= stale_before | check_bump | ((take ? next_gen : staged_gen) != check_gen);
    end
  end

  // entry written for the resolution
  logic [41:0] next_pkt;
  logic        next_removal;
  logic        next_far;

  assign next_pkt     = next_addr[45:4];
  assign next_removal = !next_taken | (next_type == 2'd0);
  assign next_far     = (next_type == 2'd3) | (next_target[45:42] != next_addr[45:42]);

  logic staged_clk;

  btb_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_bank       <= next_addr[3:2];
    staged_pkt        <= next_pkt;
    staged_slot       <= next_slot;
    staged_gen        <= next_gen;
    staged_tag        <= next_pkt[19:8] ^ next_pkt[31:20] ^ {2'b00, next_pkt[41:32]};
    staged_pos        <= next_addr[1:0];
    staged_entry_type <= next_removal ? 2'd0 : (next_far ? 2'd3 : next_type);
    staged_offset     <= (next_removal | next_far) ? 42'd0 : next_target[41:0];
    staged_ind_row    <= next_pkt[7:0] ^ next_hist[7:0] ^ next_hist[15:8];
    staged_ind_tag    <= next_pkt[15:8] ^ next_pkt[23:16] ^ next_hist[15:8]
                         ^ {4'd0, next_addr[3:0]};
    staged_fill       <= next_far & !next_removal;
    staged_type       <= next_type;
    staged_target     <= next_target;
  end

endmodule
