// APB4 slave on apb_clk and its responder and registers on clk
// The APB side holds the access and raises a request level. The responder sees it through a
// synchronizer, performs the access or refuses it while the core is in reset, holds the answer
// and raises an acknowledge level back. The APB side then completes with apb_pready, drops the
// request and waits for the acknowledge to fall, so the held fields never change while they cross.
module btb_apb (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [9:0]  apb_pindex,
  input  logic [4:0]  apb_pwdata,
  input  logic        apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        responder_rst_n,
  input  logic        core_rst_n,

  input  logic        clear_done,
  input  logic        sweep_running,
  input  logic [3:0]  waiting,
  input  logic [7:0]  scrub_row,
  input  logic [2:0]  info_gen,
  input  logic [2:0]  info_old,
  input  logic [2:0]  info_new,
  output logic [4:0]  slot_select,
  output logic        pred_off,

  input  logic        lookup_event,
  input  logic        final_hit_event,
  input  logic        update_event,
  input  logic        drop_event,
  input  logic        recycle_event
);

  localparam logic [31:0] IdValue = 32'h4254_4231;

  localparam logic [9:0] IndexId        = 10'd0;
  localparam logic [9:0] IndexCtrl      = 10'd1;
  localparam logic [9:0] IndexStatus    = 10'd2;
  localparam logic [9:0] IndexLookups   = 10'd3;
  localparam logic [9:0] IndexFinalHits = 10'd4;
  localparam logic [9:0] IndexUpdates   = 10'd5;
  localparam logic [9:0] IndexDropped   = 10'd6;
  localparam logic [9:0] IndexRecycles  = 10'd7;
  localparam logic [9:0] IndexSlotSel   = 10'd8;
  localparam logic [9:0] IndexSlotInfo  = 10'd9;

  localparam logic [1:0] StateIdle     = 2'd0;
  localparam logic [1:0] StateWaitAck  = 2'd1;
  localparam logic [1:0] StateWaitDrop = 2'd2;

  // APB side
  logic [1:0]  state;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [9:0]  held_index;
  logic        held_write;
  logic [4:0]  held_wdata;
  logic        held_strobe;
  logic [31:0] answer_data;
  logic        answer_error;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      state       <= StateIdle;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_prdata  <= 32'd0;
      apb_pslverr <= 1'b0;
    end else begin
      case (state)
        StateIdle: begin
          if (apb_psel) begin
            request <= 1'b1;
            state   <= StateWaitAck;
          end
        end
        StateWaitAck: begin
          if (acknowledge_sync) begin
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_prdata  <= answer_data;
            apb_pslverr <= answer_error;
            state       <= StateWaitDrop;
          end
        end
        default: begin
          apb_pready  <= 1'b0;
          apb_prdata  <= 32'd0;
          apb_pslverr <= 1'b0;
          if (!acknowledge_sync) begin
            state <= StateIdle;
          end
        end
      endcase
    end
  end

  always_ff @(posedge apb_clk) begin
    if ((state == StateIdle) & apb_psel) begin
      held_index  <= apb_pindex;
      held_write  <= apb_pwrite;
      held_wdata  <= apb_pwdata;
      held_strobe <= apb_pstrb;
    end
  end

  btb_sync u_acknowledge_sync (
    .clk      (apb_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // responder
  logic        request_sync;
  logic        access;
  logic        mapped;
  logic        read_only;
  logic        access_error;
  logic        write_done;
  logic [31:0] read_data;

  btb_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign access       = responder_rst_n & request_sync & !acknowledge;
  assign mapped       = held_index <= IndexSlotInfo;
  assign read_only    = (held_index == IndexId) | (held_index == IndexStatus)
                        | (held_index == IndexSlotInfo);
  assign access_error = !core_rst_n | !mapped | (held_write & read_only);
  assign write_done   = access & held_write & !access_error;

  always_ff @(posedge clk) begin
    if (!responder_rst_n) begin
      acknowledge  <= 1'b0;
      answer_data  <= 32'd0;
      answer_error <= 1'b0;
    end else if (access) begin
      acknowledge  <= 1'b1;
      answer_data  <= read_data & {32{!held_write & !access_error}};
      answer_error <= access_error;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // registers
  logic [4:0][31:0] counter;
  logic [4:0]       counter_event;

  assign counter_event = {recycle_event, drop_event, update_event, final_hit_event, lookup_event};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pred_off    <= 1'b0;
      slot_select <= 5'd0;
    end else if (write_done & held_strobe) begin
      if (held_index == IndexCtrl) begin
        pred_off <= held_wdata[0];
      end
      if (held_index == IndexSlotSel) begin
        slot_select <= held_wdata[4:0];
      end
    end
  end

  for (genvar c = 0; c < 5; c++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        counter[c] <= 32'd0;
      end else if (write_done & (held_index == IndexLookups + 10'(c))) begin
        counter[c] <= 32'd0;
      end else begin
        counter[c] <= counter[c] + {31'd0, counter_event[c]};
      end
    end
  end

  // read data
  always_comb begin
    case (held_index)
      IndexId:        read_data = IdValue;
      IndexCtrl:      read_data = {31'd0, pred_off};
      IndexStatus:    read_data = {8'd0, scrub_row, 4'd0, waiting, 6'd0, sweep_running, clear_done};
      IndexLookups:   read_data = counter[0];
      IndexFinalHits: read_data = counter[1];
      IndexUpdates:   read_data = counter[2];
      IndexDropped:   read_data = counter[3];
      IndexRecycles:  read_data = counter[4];
      IndexSlotSel:   read_data = {27'd0, slot_select};
      IndexSlotInfo:  read_data = {21'd0, info_new, 1'b0, info_old, 1'b0, info_gen};
      default:        read_data = 32'd0;
    endcase
  end

endmodule
