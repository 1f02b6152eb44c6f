// Bank readout port

module ppi_bank_readout
  import ppi_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic                                   head_valid,
  input  logic [TAG_BITS-1:0]                    head_word,
  output logic                                   head_pop,

  output logic [BANK_MACROS-1:0]                 read_request,
  output logic [BANK_MACROS-1:0]                 read_urgent,
  output logic [MACRO_ADDR_BITS-1:0]             read_address,
  input  logic [BANK_MACROS-1:0]                 read_grant,

  input  logic [BANK_MACROS-1:0][WORD_BITS-1:0]  capture_data,
  output logic                                   response_valid,
  output logic [WORD_BITS-1:0]                   response_data,
  output logic                                   busy
);

  localparam int MACRO_BITS = $clog2(BANK_MACROS);

  logic                  head_lost;
  logic [2:0]            track_valid;
  logic [MACRO_BITS-1:0] track_macro [3];

  // request the head word on its macro
  always_comb begin
    read_request = '0;
    read_request[head_word[TAG_BITS-1 -: MACRO_BITS]] = head_valid;
  end

  assign read_address = head_word[MACRO_ADDR_BITS-1:0];
  assign head_pop = |read_grant;

  // mark a head read that lost its port
  // After two lost cycles the read blocks new misses, zero writes and
  // write-backs on its macro, so it is granted by its fourth cycle at the
  // head. The block is registered per macro to keep the FIFO read mux out of
  // the write-back pick.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_lost <= 1'b0;
      read_urgent <= '0;
    end else if (head_pop) begin
      head_lost <= 1'b0;
      read_urgent <= '0;
    end else if (head_valid) begin
      head_lost <= 1'b1;
      if (head_lost) begin
        read_urgent <= read_request;
      end
    end
  end

  // track reads through launch, macro and capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid <= '0;
    end else begin
      track_valid <= {track_valid[1:0], head_pop};
    end
  end

  always_ff @(posedge clk) begin
    track_macro[0] <= head_word[TAG_BITS-1 -: MACRO_BITS];
    track_macro[1] <= track_macro[0];
    track_macro[2] <= track_macro[1];
  end

  // register the response from its capture register
  assign response_valid = track_valid[2];

  always_ff @(posedge clk) begin
    if (track_valid[2]) begin
      response_data <= capture_data[track_macro[2]];
    end
  end

  assign busy = |track_valid;

endmodule
