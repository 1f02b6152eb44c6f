// Bank macro port

module ppi_bank_port
  import ppi_pkg::*;
(
  input  logic                       clk,

  input  logic                       fill_request,
  input  logic [MACRO_ADDR_BITS-1:0] fill_address,
  input  logic                       write_request,
  input  logic [MACRO_ADDR_BITS-1:0] write_address,
  input  logic [WORD_BITS-1:0]       write_data,
  input  logic                       zero_request,
  input  logic [MACRO_ADDR_BITS-1:0] zero_address,
  output logic                       zero_grant,
  input  logic                       read_request,
  input  logic                       read_urgent,
  input  logic [MACRO_ADDR_BITS-1:0] read_address,
  output logic                       read_grant,

  output logic                       macro_enable,
  output logic                       macro_write,
  output logic [MACRO_ADDR_BITS-1:0] macro_address,
  output logic [WORD_BITS-1:0]       macro_write_data,
  input  logic [WORD_BITS-1:0]       macro_read_data,

  output logic [WORD_BITS-1:0]       capture_data,
  output logic                       read_pending
);

  logic                       enable_next;
  logic                       write_next;
  logic [MACRO_ADDR_BITS-1:0] address_next;
  logic [WORD_BITS-1:0]       write_data_next;

  // arbitrate: fill, zero write, write-back, readout
  // An urgent readout read overtakes the zero write. The buffer never offers
  // a write-back on a port with a zero write or an urgent read.
  assign zero_grant = zero_request & ~fill_request & ~read_urgent;
  assign read_grant = read_request & ~fill_request & ~write_request & (read_urgent | ~zero_request);

  assign enable_next = fill_request | write_request | zero_request | read_request;
  assign write_next = ~fill_request & (write_request | zero_grant);

  always_comb begin
    if (fill_request) begin
      address_next = fill_address;
    end else if (zero_grant) begin
      address_next = zero_address;
    end else if (write_request) begin
      address_next = write_address;
    end else begin
      address_next = read_address;
    end
  end

  // send zeros for a zero write
  assign write_data_next = write_data & {WORD_BITS{write_request}};

  // launch the access
  // These registers have no reset, so a core reset moves a macro pin only at
  // a clock edge.
  always_ff @(posedge clk) begin
    macro_enable <= enable_next;
    macro_write <= write_next;
    macro_address <= address_next;
    macro_write_data <= write_data_next;
  end

  // capture the macro output before any logic
  always_ff @(posedge clk) begin
    capture_data <= macro_read_data;
    read_pending <= macro_enable & ~macro_write;
  end

endmodule
