// Readout fetch and beat assembly

module ppi_readout_fetch
  import ppi_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst_n,

  input  logic                               readout_enable,
  input  logic                               readout_hold,
  input  logic [IMAGE_BITS-1:0]              origin_x,
  input  logic [IMAGE_BITS-1:0]              origin_y,
  output logic                               readout_stopped,

  output logic [BANKS-1:0]                   rd_valid,
  output logic [BANKS-1:0]                   rd_valid_next,
  output logic [BANKS-1:0][TAG_BITS-1:0]     rd_word,
  input  logic [BANKS-1:0]                   rd_credit,
  input  logic [BANKS-1:0]                   rd_resp_valid,
  input  logic [BANKS-1:0][WORD_BITS-1:0]    rd_resp_data,

  output logic                               beat_valid,
  output logic [17:0]                        beat_data,
  input  logic                               beat_ready,
  input  logic                               beat_restart,

  output logic                               readout_activity
);

  localparam int LANE_DEPTH = PORT_CREDITS;
  localparam int COUNT_BITS = 3;

  // frame state
  logic                   draining;
  logic [IMAGE_BITS-1:0]  frame_x;
  logic                   frame_start;
  logic                   drained;

  // request state
  logic [IMAGE_BITS-1:0]  request_row;
  logic [IMAGE_BITS-1:0]  request_y;
  logic [4:0]             request_pair;
  logic [3:0]             request_column;
  logic [4:0]             last_pair;
  logic                   row_open;
  logic                   issue;
  logic                   frame_issued;
  logic [BANKS-1:0]       issue_to;
  logic [TAG_BITS-1:0]    request_tag;
  logic [1:0]             request_macro;

  // credits, responses and lane buffers
  logic [BANKS-1:0][COUNT_BITS-1:0] credit;
  logic [BANKS-1:0]                 credit_return;
  logic [COUNT_BITS-1:0]            pairs_open;
  logic [1:0][COUNT_BITS-1:0]       in_flight;
  logic [1:0]                       lane_valid;
  logic [1:0][WORD_BITS-1:0]        lane_data;
  logic [WORD_BITS-1:0]             lane_storage [2][LANE_DEPTH];
  logic [1:0][1:0]                  lane_write;
  logic [1:0][1:0]                  lane_read;
  logic [1:0][COUNT_BITS-1:0]       lane_count;
  logic                             pair_ready;
  logic                             pair_pop;

  // beat assembly
  logic [7:0]             consume_beat;
  logic [7:0]             consume_last;
  logic [2:0]             slice;
  logic                   row_end;
  logic                   raw_load;
  logic                   raw_accept;
  logic                   raw_valid;
  logic [15:0]            raw_data;
  logic                   raw_row_first;
  logic                   raw_row_last;
  logic [15:4]            hold_data;
  logic                   first_pending;
  logic                   emit;
  logic [15:0]            aligned;
  logic [WORD_BITS-1:0]   even_word;
  logic [WORD_BITS-1:0]   odd_word;

  // Start a frame at a boundary unless held or disabled, and only while the FIFO is up, so that
  // its first beat reaches the display.
  assign drained = (pairs_open == '0) & ~raw_valid;
  assign frame_start = (readout_stopped | (draining & drained)) & readout_enable & ~readout_hold & ~beat_restart;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      readout_stopped <= 1'b1;
      draining <= 1'b0;
    end else begin
      if (frame_start) begin
        readout_stopped <= 1'b0;
        draining <= 1'b0;
      end else if (draining & drained) begin
        readout_stopped <= 1'b1;
        draining <= 1'b0;
      end else if (frame_issued) begin
        draining <= 1'b1;
      end
    end
  end

  // take the origin once a frame
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_x <= '0;
    end else if (frame_start) begin
      frame_x <= origin_x;
    end
  end

  // Unaligned windows take a seventeenth word pair, the first column again, for the row's tail.
  assign last_pair = (frame_x[4:0] != 5'd0) ? 5'd16 : 5'd15;

  // Rows alternate phase, so a row's first request waits until the last row's responses are in.
  assign row_open = (request_pair != 5'd0) | ((in_flight[0] == '0) & (in_flight[1] == '0));
  assign issue = ~readout_stopped & ~draining & row_open & (pairs_open != LANE_DEPTH[COUNT_BITS-1:0]) &
                 (credit[{request_y[0], 1'b0}] != '0) & (credit[{request_y[0], 1'b1}] != '0);
  assign frame_issued = issue & (request_row == 9'd511) & (request_pair == last_pair);

  for (genvar b = 0; b < BANKS; b++) begin : g_issue
    assign issue_to[b] = issue & (request_y[0] == b[1]);
  end

  // form the word tag of the row and column
  assign request_macro = request_column[1:0] + request_y[2:1];
  assign request_tag = {request_macro, request_y[8:1], request_column[3:2]};

  // walk rows and word columns
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_row <= '0;
      request_y <= '0;
      request_pair <= '0;
      request_column <= '0;
    end else if (frame_start) begin
      request_row <= '0;
      request_y <= origin_y;
      request_pair <= '0;
      request_column <= origin_x[8:5];
    end else if (issue) begin
      if (request_pair == last_pair) begin
        request_pair <= '0;
        request_row <= request_row + 9'd1;
        request_y <= request_y + 9'd1;
        request_column <= frame_x[8:5];
      end else begin
        request_pair <= request_pair + 5'd1;
        request_column <= request_column + 4'd1;
      end
    end
  end

  // register requests toward the partitions
  assign rd_valid_next = issue_to;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_valid <= '0;
    end else begin
      rd_valid <= issue_to;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (issue_to[b]) begin
        rd_word[b] <= request_tag;
      end
    end
  end

  // count credits per partition
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      credit_return <= '0;
      for (int b = 0; b < BANKS; b++) begin
        credit[b] <= PORT_CREDITS[COUNT_BITS-1:0];
      end
    end else begin
      credit_return <= rd_credit;
      for (int b = 0; b < BANKS; b++) begin
        credit[b] <= credit[b] + {{(COUNT_BITS-1){1'b0}}, credit_return[b]} - {{(COUNT_BITS-1){1'b0}}, issue_to[b]};
      end
    end
  end

  // register responses, one lane for even and one for odd columns
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid[0] <= rd_resp_valid[0] | rd_resp_valid[2];
      lane_valid[1] <= rd_resp_valid[1] | rd_resp_valid[3];
    end
  end

  always_ff @(posedge core_clk) begin
    if (rd_resp_valid[0] | rd_resp_valid[2]) begin
      lane_data[0] <= rd_resp_valid[2] ? rd_resp_data[2] : rd_resp_data[0];
    end
    if (rd_resp_valid[1] | rd_resp_valid[3]) begin
      lane_data[1] <= rd_resp_valid[3] ? rd_resp_data[3] : rd_resp_data[1];
    end
  end

  // Requests are issued only while every response has a lane entry waiting for it.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pairs_open <= '0;
      in_flight <= '0;
      lane_write <= '0;
      lane_read <= '0;
      lane_count <= '0;
    end else begin
      pairs_open <= pairs_open + {{(COUNT_BITS-1){1'b0}}, issue} - {{(COUNT_BITS-1){1'b0}}, pair_pop};
      for (int l = 0; l < 2; l++) begin
        in_flight[l] <= in_flight[l] + {{(COUNT_BITS-1){1'b0}}, issue} - {{(COUNT_BITS-1){1'b0}}, lane_valid[l]};
        lane_count[l] <= lane_count[l] + {{(COUNT_BITS-1){1'b0}}, lane_valid[l]} - {{(COUNT_BITS-1){1'b0}}, pair_pop};
        if (lane_valid[l]) begin
          lane_write[l] <= lane_write[l] + 2'd1;
        end
        if (pair_pop) begin
          lane_read[l] <= lane_read[l] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int l = 0; l < 2; l++) begin
      if (lane_valid[l]) begin
        lane_storage[l][lane_write[l]] <= lane_data[l];
      end
    end
  end

  // cut four-pixel beats out of the word pair
  assign pair_ready = (lane_count[0] != '0) & (lane_count[1] != '0);
  assign even_word = lane_storage[0][lane_read[0]];
  assign odd_word = lane_storage[1][lane_read[1]];
  assign slice = frame_x[4:2] + consume_beat[2:0];
  assign consume_last = (frame_x[1:0] != 2'd0) ? 8'd128 : 8'd127;
  assign row_end = (consume_beat == consume_last);
  assign raw_accept = raw_valid & (~emit | beat_ready);
  assign raw_load = pair_ready & (~raw_valid | raw_accept);
  assign pair_pop = raw_load & ((slice == 3'd7) | row_end);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      consume_beat <= '0;
      raw_valid <= 1'b0;
    end else begin
      if (frame_start) begin
        consume_beat <= '0;
      end else if (raw_load) begin
        consume_beat <= row_end ? 8'd0 : consume_beat + 8'd1;
      end
      if (raw_load) begin
        raw_valid <= 1'b1;
      end else if (raw_accept) begin
        raw_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (raw_load) begin
      raw_data <= {odd_word[8*slice+4 +: 4], even_word[8*slice+4 +: 4], odd_word[8*slice +: 4], even_word[8*slice +: 4]};
      raw_row_first <= (consume_beat == 8'd0);
      raw_row_last <= row_end;
    end
    if (raw_accept) begin
      hold_data <= raw_data[15:4];
    end
  end

  // shift by the origin's pixel offset inside a beat
  assign emit = raw_valid & ~((frame_x[1:0] != 2'd0) & raw_row_first);

  always_comb begin
    case (frame_x[1:0])
      2'd1: aligned = {raw_data[3:0], hold_data[15:4]};
      2'd2: aligned = {raw_data[7:0], hold_data[15:8]};
      2'd3: aligned = {raw_data[11:0], hold_data[15:12]};
      default: aligned = raw_data;
    endcase
  end

  // flag the first beat of each frame
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      first_pending <= 1'b0;
    end else if (frame_start) begin
      first_pending <= 1'b1;
    end else if (emit & beat_ready) begin
      first_pending <= 1'b0;
    end
  end

  assign beat_valid = emit;
  assign beat_data = {first_pending, raw_row_last, aligned};

  // report work for the readout clock gate
  // A frame holds the clock only while the FIFO can take a beat. Requests, frame starts and stops, and a FIFO
  // reset hold it whatever the FIFO's level. Read credits and responses are counted outside.
  assign readout_activity = frame_start | (draining & drained) | issue | (~readout_stopped & beat_ready) | beat_restart;

endmodule
