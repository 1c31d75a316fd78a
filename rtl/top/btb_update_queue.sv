// receiving register and 8-entry queue of branch resolutions
// The bus is taken into a receiving register at the hub, and from there into the queue. The
// scheduler takes the oldest resolution into its staging register, straight from the receiving
// register when the queue is empty, so a resolution accepted at edge a can issue in slot a+1.
// The waiting count covers the receiving register, the queue and the staged resolution until it
// issues or is dropped, and upd_ready is registered from it and the accept. Each waiting
// resolution carries a flag that is set when the epoch broadcast names its slot, so that a
// recycle while it waits drops it even when the slot's generation comes round again.
module btb_update_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [45:0] upd_addr,
  input  logic [4:0]  upd_slot,
  input  logic [2:0]  upd_gen,
  input  logic [15:0] upd_hist,
  input  logic [45:0] upd_target,
  input  logic [1:0]  upd_type,
  input  logic        upd_taken,

  output logic        next_valid,
  output logic [45:0] next_addr,
  output logic [4:0]  next_slot,
  output logic [2:0]  next_gen,
  output logic [15:0] next_hist,
  output logic [45:0] next_target,
  output logic [1:0]  next_type,
  output logic        next_taken,
  input  logic        take,
  input  logic        staged,
  input  logic        leave,
  output logic        next_recycled,

  input  logic        epoch_valid,
  input  logic [4:0]  epoch_slot,

  output logic [3:0]  waiting
);

  localparam int EntryBits = 119;
  localparam int SlotLsb   = 68;

  logic                      receive_valid;
  logic [EntryBits-1:0]      receive_entry;
  logic [7:0][EntryBits-1:0] entry;
  logic [2:0]                write_index;
  logic [2:0]                read_index;
  logic [3:0]                stored_count;
  logic                      accept;
  logic [3:0]                waiting_left;
  logic                      ready_next;

  assign accept       = upd_valid & upd_ready;
  assign waiting      = stored_count + {3'd0, receive_valid} + {3'd0, staged};
  assign waiting_left = waiting - {3'd0, leave};
  assign ready_next   = (waiting_left < 4'd7) | ((waiting_left == 4'd7) & !accept);

  // receiving register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_valid <= 1'b0;
      upd_ready     <= 1'b0;
    end else begin
      receive_valid <= accept;
      upd_ready     <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    receive_entry <= {upd_addr, upd_slot, upd_gen, upd_hist, upd_target, upd_type, upd_taken};
  end

  // A broadcast in the cycle after the accept is a bump at the accept edge itself.
  logic receive_recycled;

  assign receive_recycled = epoch_valid & (epoch_slot == receive_entry[SlotLsb +: 5]);

  // queue
  logic queue_empty;
  logic from_queue;
  logic store_push;

  assign queue_empty = stored_count == 4'd0;
  assign from_queue  = take & !queue_empty;
  assign store_push  = receive_valid & !(take & queue_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index  <= 3'd0;
      read_index   <= 3'd0;
      stored_count <= 4'd0;
    end else begin
      if (store_push) begin
        write_index <= write_index + 3'd1;
      end
      if (from_queue) begin
        read_index <= read_index + 3'd1;
      end
      stored_count <= stored_count + {3'd0, store_push} - {3'd0, from_queue};
    end
  end

  logic [7:0] recycled;

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic                 entry_clk;
    logic [EntryBits-1:0] stored;
    logic                 written;
    logic                 flag;

    assign written = store_push & (write_index == 3'(i));

    btb_clock_gate u_gate (
      .clk         (clk),
      .enable      (written),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= receive_entry;
    end

    assign entry[i] = stored;

    // recycled while waiting
    assign recycled[i] = flag | (epoch_valid & (epoch_slot == stored[SlotLsb +: 5]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flag <= 1'b0;
      end else if (written) begin
        flag <= receive_recycled;
      end else begin
        flag <= recycled[i];
      end
    end
  end

  // oldest resolution not yet staged
  assign next_valid = !queue_empty | receive_valid;
  assign {next_addr, next_slot, next_gen, next_hist, next_target, next_type, next_taken} =
    queue_empty ? receive_entry : entry[read_index];
  assign next_recycled = queue_empty ? receive_recycled : recycled[read_index];

endmodule
