// Setup multiplier

module ppi_setup_multiplier
  import ppi_pkg::*;
#(
  parameter int A_BITS = TRIG_BITS,
  parameter int B_BITS = 9
) (
  input  logic                             core_clk,

  input  logic signed [A_BITS-1:0]         operand_a,
  input  logic signed [B_BITS-1:0]         operand_b,
  output logic signed [A_BITS+B_BITS-1:0]  product
);

  logic signed [A_BITS-1:0] held_a;
  logic signed [B_BITS-1:0] held_b;

  // register operands, then the product
  always_ff @(posedge core_clk) begin
    held_a <= operand_a;
    held_b <= operand_b;
    product <= held_a * held_b;
  end

endmodule
