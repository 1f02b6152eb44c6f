// Bank partition

module ppi_bank
  import ppi_pkg::*;
#(
  parameter int COMBINE_ENTRIES = 10
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out,

  input  logic                        upd_valid,
  input  logic [TAG_BITS-1:0]         upd_word,
  input  logic [3:0]                  upd_nibble,
  input  logic [PIXEL_BITS-1:0]       upd_value,
  output logic                        upd_credit,

  input  logic                        swp_valid,
  input  logic [1:0]                  swp_op,
  input  logic [TAG_BITS-1:0]         swp_word,
  input  logic [15:0]                 swp_arg,
  output logic                        swp_credit,

  input  logic                        rd_valid,
  input  logic [TAG_BITS-1:0]         rd_word,
  output logic                        rd_credit,
  output logic                        rd_resp_valid,
  output logic [WORD_BITS-1:0]        rd_resp_data,

  output logic                        bank_idle
);

  localparam int UPDATE_WIDTH = TAG_BITS + 4 + PIXEL_BITS;
  localparam int SWEEP_WIDTH = 2 + TAG_BITS + 16;

  // chains are stitched by the flow
  assign scan_out = '0;

  // register every input
  logic                  upd_valid_q;
  logic [TAG_BITS-1:0]   upd_word_q;
  logic [3:0]            upd_nibble_q;
  logic [PIXEL_BITS-1:0] upd_value_q;
  logic                  swp_valid_q;
  logic [1:0]            swp_op_q;
  logic [TAG_BITS-1:0]   swp_word_q;
  logic [15:0]           swp_arg_q;
  logic                  rd_valid_q;
  logic [TAG_BITS-1:0]   rd_word_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      upd_valid_q <= 1'b0;
      swp_valid_q <= 1'b0;
      rd_valid_q <= 1'b0;
    end else begin
      upd_valid_q <= upd_valid;
      swp_valid_q <= swp_valid;
      rd_valid_q <= rd_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    upd_word_q <= upd_word;
    upd_nibble_q <= upd_nibble;
    upd_value_q <= upd_value;
    swp_op_q <= swp_op;
    swp_word_q <= swp_word;
    swp_arg_q <= swp_arg;
    rd_word_q <= rd_word;
  end

  // gate the buffer, macro and readout clocks
  logic buffer_clk;
  logic macro_clk;
  logic readout_clk;
  logic buffer_enable;
  logic macro_enable;
  logic readout_enable;

  ppi_clock_gate u_buffer_gate (
    .clk         (core_clk),
    .enable      (buffer_enable),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  ppi_clock_gate u_macro_gate (
    .clk         (core_clk),
    .enable      (macro_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  ppi_clock_gate u_readout_gate (
    .clk         (core_clk),
    .enable      (readout_enable),
    .test_enable (scan_en),
    .gated_clk   (readout_clk)
  );

  // input FIFOs
  logic                  update_head_valid;
  logic [TAG_BITS-1:0]   update_head_word;
  logic [3:0]            update_head_nibble;
  logic [PIXEL_BITS-1:0] update_head_value;
  logic                  update_pop;
  logic                  sweep_head_valid;
  logic [1:0]            sweep_head_op;
  logic [TAG_BITS-1:0]   sweep_head_word;
  logic [15:0]           sweep_head_arg;
  logic                  sweep_pop;
  logic                  read_head_valid;
  logic [TAG_BITS-1:0]   read_head_word;
  logic                  read_pop;

  // The update FIFO covers the credit loop's round trip of about six cycles, so
  // a burst to one partition runs at one update a cycle.
  ppi_bank_fifo #(
    .WIDTH (UPDATE_WIDTH),
    .DEPTH (UPDATE_CREDITS)
  ) u_update_fifo (
    .write_clk   (core_clk),
    .read_clk    (buffer_clk),
    .rst_n       (core_rst_n),
    .write_valid (upd_valid_q),
    .write_data  ({upd_word_q, upd_nibble_q, upd_value_q}),
    .read_valid  (update_head_valid),
    .read_data   ({update_head_word, update_head_nibble, update_head_value}),
    .read_pop    (update_pop)
  );

  ppi_bank_fifo #(
    .WIDTH (SWEEP_WIDTH)
  ) u_sweep_fifo (
    .write_clk   (core_clk),
    .read_clk    (buffer_clk),
    .rst_n       (core_rst_n),
    .write_valid (swp_valid_q),
    .write_data  ({swp_op_q, swp_word_q, swp_arg_q}),
    .read_valid  (sweep_head_valid),
    .read_data   ({sweep_head_op, sweep_head_word, sweep_head_arg}),
    .read_pop    (sweep_pop)
  );

  ppi_bank_fifo #(
    .WIDTH (TAG_BITS)
  ) u_read_fifo (
    .write_clk   (core_clk),
    .read_clk    (readout_clk),
    .rst_n       (core_rst_n),
    .write_valid (rd_valid_q),
    .write_data  (rd_word_q),
    .read_valid  (read_head_valid),
    .read_data   (read_head_word),
    .read_pop    (read_pop)
  );

  // combining buffer
  logic [BANK_MACROS-1:0]                      fill_request;
  logic [MACRO_ADDR_BITS-1:0]                  fill_address;
  logic [BANK_MACROS-1:0]                      write_request;
  logic [MACRO_ADDR_BITS-1:0]                  write_address;
  logic [WORD_BITS-1:0]                        write_data;
  logic [BANK_MACROS-1:0]                      zero_request;
  logic [BANK_MACROS-1:0][MACRO_ADDR_BITS-1:0] zero_address;
  logic [BANK_MACROS-1:0]                      zero_grant;
  logic [BANK_MACROS-1:0]                      read_request;
  logic [BANK_MACROS-1:0]                      read_urgent;
  logic [MACRO_ADDR_BITS-1:0]                  read_address;
  logic [BANK_MACROS-1:0]                      read_grant;
  logic [BANK_MACROS-1:0][WORD_BITS-1:0]       capture_data;
  logic                                        buffer_busy;
  logic                                        buffer_macro_work;
  logic                                        buffer_settled;

  ppi_bank_combine #(
    .ENTRIES (COMBINE_ENTRIES)
  ) u_combine (
    .clk            (buffer_clk),
    .rst_n          (core_rst_n),
    .update_valid   (update_head_valid),
    .update_word    (update_head_word),
    .update_nibble  (update_head_nibble),
    .update_value   (update_head_value),
    .update_pop     (update_pop),
    .sweep_valid    (sweep_head_valid),
    .sweep_op       (sweep_head_op),
    .sweep_word     (sweep_head_word),
    .sweep_arg      (sweep_head_arg),
    .sweep_pop      (sweep_pop),
    .fill_request   (fill_request),
    .fill_address   (fill_address),
    .write_request  (write_request),
    .write_address  (write_address),
    .write_data     (write_data),
    .zero_request   (zero_request),
    .zero_address   (zero_address),
    .zero_grant     (zero_grant),
    .read_block     (read_urgent),
    .capture_data   (capture_data),
    .busy           (buffer_busy),
    .macro_work     (buffer_macro_work),
    .settled        (buffer_settled)
  );

  // macro ports
  logic [BANK_MACROS-1:0]                      ram_enable;
  logic [BANK_MACROS-1:0]                      ram_write;
  logic [BANK_MACROS-1:0][MACRO_ADDR_BITS-1:0] ram_address;
  logic [BANK_MACROS-1:0][WORD_BITS-1:0]       ram_write_data;
  logic [BANK_MACROS-1:0][WORD_BITS-1:0]       ram_read_data;
  logic [BANK_MACROS-1:0]                      read_pending;

  for (genvar m = 0; m < BANK_MACROS; m++) begin : gen_port
    ppi_bank_port u_port (
      .clk              (macro_clk),
      .fill_request     (fill_request[m]),
      .fill_address     (fill_address),
      .write_request    (write_request[m]),
      .write_address    (write_address),
      .write_data       (write_data),
      .zero_request     (zero_request[m]),
      .zero_address     (zero_address[m]),
      .zero_grant       (zero_grant[m]),
      .read_request     (read_request[m]),
      .read_urgent      (read_urgent[m]),
      .read_address     (read_address),
      .read_grant       (read_grant[m]),
      .macro_enable     (ram_enable[m]),
      .macro_write      (ram_write[m]),
      .macro_address    (ram_address[m]),
      .macro_write_data (ram_write_data[m]),
      .macro_read_data  (ram_read_data[m]),
      .capture_data     (capture_data[m]),
      .read_pending     (read_pending[m])
    );
  end

  // bank RAMs, full words only
  ppi_bank_ram u_ram0 (
    .scan_en    (scan_en),
    .clk        (macro_clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (ram_write_data[0]),
    .write_mask ('1),
    .read_data  (ram_read_data[0])
  );

  ppi_bank_ram u_ram1 (
    .scan_en    (scan_en),
    .clk        (macro_clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (ram_write_data[1]),
    .write_mask ('1),
    .read_data  (ram_read_data[1])
  );

  ppi_bank_ram u_ram2 (
    .scan_en    (scan_en),
    .clk        (macro_clk),
    .enable     (ram_enable[2]),
    .write      (ram_write[2]),
    .address    (ram_address[2]),
    .write_data (ram_write_data[2]),
    .write_mask ('1),
    .read_data  (ram_read_data[2])
  );

  ppi_bank_ram u_ram3 (
    .scan_en    (scan_en),
    .clk        (macro_clk),
    .enable     (ram_enable[3]),
    .write      (ram_write[3]),
    .address    (ram_address[3]),
    .write_data (ram_write_data[3]),
    .write_mask ('1),
    .read_data  (ram_read_data[3])
  );

  // readout reads and responses
  logic read_response_valid;
  logic readout_busy;

  ppi_bank_readout u_readout (
    .clk            (readout_clk),
    .rst_n          (core_rst_n),
    .head_valid     (read_head_valid),
    .head_word      (read_head_word),
    .head_pop       (read_pop),
    .read_request   (read_request),
    .read_urgent    (read_urgent),
    .read_address   (read_address),
    .read_grant     (read_grant),
    .capture_data   (capture_data),
    .response_valid (read_response_valid),
    .response_data  (rd_resp_data),
    .busy           (readout_busy)
  );

  // gate enables
  // The macro clock runs while a launch enable is high, so the enable always
  // falls on an edge, also in reset. It runs one cycle after each read so
  // that the capture register loads.
  assign buffer_enable = buffer_busy;
  assign macro_enable = buffer_macro_work | read_head_valid | |ram_enable | |read_pending;
  assign readout_enable = read_head_valid | readout_busy;

  // register outputs on the free-running clock
  // A write still in the launch registers reaches its macro at the edge that
  // raises bank_idle, so it needs no term of its own. Readout reads change no
  // word and are left out, so a clear can finish under full readout traffic.
  logic idle_next;

  assign idle_next = ~upd_valid_q & ~swp_valid_q
                     & ~update_head_valid & ~sweep_head_valid
                     & buffer_settled;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      upd_credit <= 1'b0;
      swp_credit <= 1'b0;
      rd_credit <= 1'b0;
      rd_resp_valid <= 1'b0;
      bank_idle <= 1'b0;
    end else begin
      upd_credit <= update_pop;
      swp_credit <= sweep_pop;
      rd_credit <= read_pop;
      rd_resp_valid <= read_response_valid;
      bank_idle <= idle_next;
    end
  end

endmodule
