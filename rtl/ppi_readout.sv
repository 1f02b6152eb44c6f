// Readout

module ppi_readout
  import ppi_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               readout_gated_clk,
  input  logic                               core_rst_n,
  input  logic                               pix_clk,
  input  logic                               pix_rst_n,

  input  logic                               readout_enable,
  input  logic                               readout_hold,
  input  logic [IMAGE_BITS-1:0]              origin_x,
  input  logic [IMAGE_BITS-1:0]              origin_y,
  output logic                               readout_stopped,
  output logic                               readout_activity,

  output logic [BANKS-1:0]                   rd_valid,
  output logic [BANKS-1:0]                   rd_valid_next,
  output logic [BANKS-1:0][TAG_BITS-1:0]     rd_word,
  input  logic [BANKS-1:0]                   rd_credit,
  input  logic [BANKS-1:0]                   rd_resp_valid,
  input  logic [BANKS-1:0][WORD_BITS-1:0]    rd_resp_data,

  output logic [4*PIXEL_BITS-1:0]            pix_tdata,
  output logic                               pix_tvalid,
  input  logic                               pix_tready,
  output logic                               pix_tlast,
  output logic                               pix_tuser
);

  logic        beat_valid;
  logic [17:0] beat_data;
  logic        beat_ready;
  logic        beat_restart;
  logic        fifo_valid;
  logic [17:0] fifo_data;
  logic        fifo_ready;
  logic        fifo_restart;

  ppi_readout_fetch u_fetch (
    .core_clk         (readout_gated_clk),
    .core_rst_n       (core_rst_n),
    .readout_enable   (readout_enable),
    .readout_hold     (readout_hold),
    .origin_x         (origin_x),
    .origin_y         (origin_y),
    .readout_stopped  (readout_stopped),
    .rd_valid         (rd_valid),
    .rd_valid_next    (rd_valid_next),
    .rd_word          (rd_word),
    .rd_credit        (rd_credit),
    .rd_resp_valid    (rd_resp_valid),
    .rd_resp_data     (rd_resp_data),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_ready       (beat_ready),
    .beat_restart     (beat_restart),
    .readout_activity (readout_activity)
  );

  ppi_readout_fifo #(
    .WIDTH      (18),
    .DEPTH_BITS (4)
  ) u_fifo (
    .write_clk      (readout_gated_clk),
    .write_free_clk (core_clk),
    .write_rst_n    (core_rst_n),
    .write_valid    (beat_valid),
    .write_data     (beat_data),
    .write_ready    (beat_ready),
    .write_restart  (beat_restart),
    .read_clk       (pix_clk),
    .read_rst_n     (pix_rst_n),
    .read_valid     (fifo_valid),
    .read_data      (fifo_data),
    .read_ready     (fifo_ready),
    .read_restart   (fifo_restart)
  );

  ppi_readout_stream u_stream (
    .pix_clk      (pix_clk),
    .pix_rst_n    (pix_rst_n),
    .fifo_valid   (fifo_valid),
    .fifo_data    (fifo_data),
    .fifo_ready   (fifo_ready),
    .fifo_restart (fifo_restart),
    .pix_tdata    (pix_tdata),
    .pix_tvalid   (pix_tvalid),
    .pix_tready   (pix_tready),
    .pix_tlast    (pix_tlast),
    .pix_tuser    (pix_tuser)
  );

endmodule
