// Register ring node

module ppi_ring_node
  import ppi_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_rx_valid,
  input  logic [7:0]  ring_rx_data,
  output logic        ring_tx_valid,
  output logic [7:0]  ring_tx_data,

  output logic        request_toggle,
  output logic [6:0]  request_register,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge_toggle,
  input  logic        acknowledge_error,
  input  logic [31:0] acknowledge_data,

  input  logic        core_in_reset,
  output logic        ring_in_reset
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_ISSUE = 3'd1;
  localparam logic [2:0] STATE_WAIT = 3'd2;
  localparam logic [2:0] STATE_RESPOND = 3'd3;
  localparam logic [2:0] STATE_SEND = 3'd4;

  // in-reset flag, held for eight cycles after release
  logic [2:0] warmup_count;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      warmup_count <= 3'd0;
      ring_in_reset <= 1'b1;
    end else if (ring_in_reset) begin
      warmup_count <= warmup_count + 3'd1;
      if (warmup_count == 3'd7) begin
        ring_in_reset <= 1'b0;
      end
    end
  end

  // synchronize the core flag and the acknowledgement
  logic core_reset_seen;
  logic acknowledge_received;
  logic acknowledge_followed;
  logic acknowledge_event;

  ppi_sync #(.STAGES(2)) u_core_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_in_reset),
    .q     (core_reset_seen)
  );

  // The toggle takes two stages more than the flag, so a reset of the core is seen first.
  ppi_sync #(.STAGES(4)) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_received)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      acknowledge_followed <= 1'b0;
    end else begin
      acknowledge_followed <= acknowledge_received;
    end
  end

  assign acknowledge_event = (acknowledge_received != acknowledge_followed) & ~core_reset_seen & ~ring_in_reset;

  // track frames, a run of consecutive valid bytes
  logic       in_frame;
  logic [2:0] byte_index;
  logic       consuming;
  logic       taken;
  logic       frame_first;
  logic       frame_byte;
  logic       frame_complete;
  logic [2:0] state;

  // After a reset, skip to the first idle cycle so that no frame is taken up halfway.
  logic line_wait;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      line_wait <= 1'b1;
    end else if (~ring_rx_valid) begin
      line_wait <= 1'b0;
    end
  end

  assign frame_first = ring_rx_valid & ~in_frame & ~line_wait;
  assign frame_byte = ring_rx_valid & in_frame & consuming & taken;
  assign frame_complete = frame_byte & (byte_index == 3'd6);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_frame <= 1'b0;
      byte_index <= 3'd0;
      consuming <= 1'b0;
      taken <= 1'b0;
    end else if (frame_first) begin
      in_frame <= 1'b1;
      byte_index <= 3'd1;
      consuming <= (ring_rx_data == RING_NODE);
      taken <= (state == STATE_IDLE);
    end else if (in_frame & ring_rx_valid & (byte_index != 3'd6)) begin
      byte_index <= byte_index + 3'd1;
    end else begin
      in_frame <= 1'b0;
    end
  end

  // hold the request fields for the core
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_write <= 1'b0;
      request_register <= '0;
      request_data <= '0;
    end else if (frame_byte) begin
      if (byte_index == 3'd1) begin
        request_write <= ring_rx_data[7];
        request_register <= ring_rx_data[6:0];
      end
      if (byte_index >= 3'd3) begin
        request_data <= {request_data[23:0], ring_rx_data};
      end
    end
  end

  // issue, wait and answer
  logic        line_idle;
  logic        response_error;
  logic [31:0] response_data;
  logic [2:0]  send_index;
  logic [7:0]  response_byte;

  assign line_idle = ~in_frame & ~ring_rx_valid;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state <= STATE_IDLE;
      request_toggle <= 1'b0;
      response_error <= 1'b0;
      response_data <= '0;
      send_index <= 3'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (frame_complete) begin
            state <= STATE_ISSUE;
          end
        end
        STATE_ISSUE: begin
          if (core_reset_seen) begin
            response_error <= 1'b1;
            response_data <= '0;
            state <= STATE_RESPOND;
          end else if (~ring_in_reset) begin
            request_toggle <= ~request_toggle;
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (core_reset_seen) begin
            response_error <= 1'b1;
            response_data <= '0;
            state <= STATE_RESPOND;
          end else if (acknowledge_event) begin
            response_error <= acknowledge_error;
            response_data <= acknowledge_data;
            state <= STATE_RESPOND;
          end
        end
        STATE_RESPOND: begin
          if (line_idle) begin
            send_index <= 3'd1;
            state <= STATE_SEND;
          end
        end
        default: begin
          if (send_index == 3'd6) begin
            send_index <= 3'd0;
            state <= STATE_IDLE;
          end else begin
            send_index <= send_index + 3'd1;
          end
        end
      endcase
    end
  end

  // select the response byte
  always_comb begin
    case (send_index)
      3'd1: response_byte = {request_write, request_register};
      3'd2: response_byte = response_error ? RING_STATUS_ERROR : RING_STATUS_OK;
      3'd3: response_byte = response_data[31:24];
      3'd4: response_byte = response_data[23:16];
      3'd5: response_byte = response_data[15:8];
      3'd6: response_byte = response_data[7:0];
      default: response_byte = RING_NODE | RING_RESPONSE;
    endcase
  end

  // forward other frames one cycle later, or send the response
  logic sending;
  logic forward;

  assign sending = (state == STATE_SEND) | ((state == STATE_RESPOND) & line_idle);
  assign forward = ring_rx_valid & ~line_wait & ~(frame_first & (ring_rx_data == RING_NODE)) & ~(in_frame & consuming);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_tx_valid <= 1'b0;
      ring_tx_data <= 8'd0;
    end else if (sending) begin
      ring_tx_valid <= 1'b1;
      ring_tx_data <= response_byte;
    end else begin
      ring_tx_valid <= forward;
      ring_tx_data <= ring_rx_data;
    end
  end

endmodule
