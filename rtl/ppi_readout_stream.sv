// Pixel stream output stage

module ppi_readout_stream
  import ppi_pkg::*;
(
  input  logic                   pix_clk,
  input  logic                   pix_rst_n,

  input  logic                   fifo_valid,
  input  logic [17:0]            fifo_data,
  output logic                   fifo_ready,
  input  logic                   fifo_restart,

  output logic [4*PIXEL_BITS-1:0] pix_tdata,
  output logic                   pix_tvalid,
  input  logic                   pix_tready,
  output logic                   pix_tlast,
  output logic                   pix_tuser
);

  logic waiting;
  logic output_free;
  logic entry_first;
  logic entry_skip;
  logic entry_load;

  // skip beats until a frame starts
  assign entry_first = fifo_data[17];
  assign entry_skip = fifo_valid & waiting & ~entry_first;
  assign output_free = ~pix_tvalid | pix_tready;
  assign entry_load = fifo_valid & output_free & ~entry_skip;
  assign fifo_ready = entry_skip | output_free;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      waiting <= 1'b1;
    end else if (fifo_restart) begin
      waiting <= 1'b1;
    end else if (entry_load) begin
      waiting <= 1'b0;
    end
  end

  // A beat already presented stays until the display takes it.
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pix_tvalid <= 1'b0;
      pix_tuser <= 1'b0;
      pix_tlast <= 1'b0;
      pix_tdata <= '0;
    end else if (output_free) begin
      pix_tvalid <= entry_load;
      if (entry_load) begin
        pix_tuser <= fifo_data[17];
        pix_tlast <= fifo_data[16];
        pix_tdata <= fifo_data[15:0];
      end
    end
  end

endmodule
