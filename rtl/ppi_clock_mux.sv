// Clock root multiplexer

module ppi_clock_mux
  import ppi_pkg::*;
(
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  sg13g2_mux2_1 u_cell (
    .A0 (clk0),
    .A1 (clk1),
    .S  (select),
    .X  (clk)
  );

endmodule
