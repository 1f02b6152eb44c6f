// Bank input FIFO

module ppi_bank_fifo
  import ppi_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter int DEPTH = PORT_CREDITS
) (
  input  logic             write_clk,
  input  logic             read_clk,
  input  logic             rst_n,

  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,

  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]      storage [DEPTH];
  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] read_pointer;

  // write side on the free-running clock
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_valid) begin
      storage[write_pointer[POINTER_BITS-1:0]] <= write_data;
    end
  end

  // read side on the consumer's gated clock
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (read_pop) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  assign read_valid = write_pointer != read_pointer;
  assign read_data = storage[read_pointer[POINTER_BITS-1:0]];

endmodule
