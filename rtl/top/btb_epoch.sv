// generations, bump counts and sweep state of the 32 context slots
// A recycle request is registered at the pins and bumped one edge later if its slot has fewer
// than seven bumps that no completed sweep covers and neither of the two edges before was a bump.
// A sweep starts whenever none runs and some count is nonzero, folding new into old, and its
// completion clears old. A bump at either edge still lands in new, after the fold or the clear.
module btb_epoch (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       slot_req,
  input  logic [4:0] slot_id,
  output logic       slot_ack,

  input  logic       sweep_done,
  output logic       sweep_running,
  output logic       sweep_running_next,

  input  logic [4:0] lookup_slot,
  output logic [2:0] lookup_gen,
  input  logic [4:0] check_slot,
  output logic [2:0] check_gen,
  output logic       check_bump,
  input  logic [4:0] info_slot,
  output logic [2:0] info_gen,
  output logic [2:0] info_old,
  output logic [2:0] info_new,

  output logic       epoch_valid,
  output logic [4:0] epoch_slot,
  output logic [2:0] epoch_gen
);

  logic [31:0][2:0] generation;
  logic [31:0][2:0] old_count;
  logic [31:0][2:0] new_count;

  logic       request_q;
  logic [4:0] request_slot_q;
  logic       ack_before_q;
  logic [3:0] pending;
  logic       bump;
  logic       sweep_start;

  // recycle handshake
  assign pending = {1'b0, old_count[request_slot_q]} + {1'b0, new_count[request_slot_q]};
  assign bump    = request_q & (pending < 4'd7) & !slot_ack & !ack_before_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q      <= 1'b0;
      request_slot_q <= 5'd0;
      slot_ack       <= 1'b0;
      ack_before_q   <= 1'b0;
    end else begin
      request_q      <= slot_req;
      request_slot_q <= slot_id;
      slot_ack       <= bump;
      ack_before_q   <= slot_ack;
    end
  end

  // broadcast to the banks and the indirect table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_valid <= 1'b0;
      epoch_slot  <= 5'd0;
      epoch_gen   <= 3'd0;
    end else begin
      epoch_valid <= bump;
      if (bump) begin
        epoch_slot <= request_slot_q;
        epoch_gen  <= generation[request_slot_q] + 3'd1;
      end
    end
  end

  // sweep state
  assign sweep_start = !sweep_running & ((|old_count) | (|new_count));

  assign sweep_running_next = sweep_start | (sweep_running & !sweep_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_running <= 1'b0;
    end else begin
      sweep_running <= sweep_running_next;
    end
  end

  // per-slot state
  for (genvar s = 0; s < 32; s++) begin : g_slot
    logic slot_bump;

    assign slot_bump = bump & (request_slot_q == 5'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        generation[s] <= 3'd0;
        old_count[s]  <= 3'd0;
        new_count[s]  <= 3'd0;
      end else begin
        generation[s] <= generation[s] + {2'b00, slot_bump};
        if (sweep_done) begin
          old_count[s] <= 3'd0;
        end else if (sweep_start) begin
          old_count[s] <= old_count[s] + new_count[s];
        end
        if (sweep_start) begin
          new_count[s] <= {2'b00, slot_bump};
        end else begin
          new_count[s] <= new_count[s] + {2'b00, slot_bump};
        end
      end
    end
  end

  // read ports, the last one as it stands after the edge
  assign lookup_gen = generation[lookup_slot];
  assign check_bump = bump & (request_slot_q == check_slot);
  assign check_gen  = generation[check_slot] + {2'b00, check_bump};
  assign info_gen   = generation[info_slot];
  assign info_old   = old_count[info_slot];
  assign info_new   = new_count[info_slot];

endmodule
