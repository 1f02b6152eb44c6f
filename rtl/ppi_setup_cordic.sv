// Setup CORDIC

module ppi_setup_cordic
  import ppi_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  input  logic                        start,
  input  logic [ANGLE_BITS-1:0]       angle,

  output logic                        done,
  output logic signed [TRIG_BITS-1:0] cosine,
  output logic signed [TRIG_BITS-1:0] sine
);

  localparam int ITERATIONS = 16;
  localparam int ANGLE_UNITS = 24;
  localparam logic signed [TRIG_BITS-1:0] GAIN_START = 18'sd39797;

  logic                          running;
  logic                          folding;
  logic [3:0]                    iteration;
  logic [3:0]                    table_index;
  logic [1:0]                    quadrant;
  logic signed [ANGLE_UNITS-1:0] residue;
  logic signed [TRIG_BITS-1:0]   x_shifted;
  logic signed [TRIG_BITS-1:0]   y_shifted;
  logic signed [ANGLE_UNITS-1:0] arctangent;
  logic signed [ANGLE_UNITS-1:0] arctangent_next;
  logic                          clockwise;
  logic signed [TRIG_BITS-1:0]   x_next;
  logic signed [TRIG_BITS-1:0]   y_next;
  logic signed [TRIG_BITS-1:0]   x_swapped;
  logic signed [TRIG_BITS-1:0]   y_swapped;

  // arctangent table, 2^24 units a revolution, read one iteration ahead
  assign table_index = running ? iteration + 4'd1 : 4'd0;

  always_comb begin
    case (table_index)
      4'd0:    arctangent_next = 24'sd2097152;
      4'd1:    arctangent_next = 24'sd1238021;
      4'd2:    arctangent_next = 24'sd654136;
      4'd3:    arctangent_next = 24'sd332050;
      4'd4:    arctangent_next = 24'sd166669;
      4'd5:    arctangent_next = 24'sd83416;
      4'd6:    arctangent_next = 24'sd41718;
      4'd7:    arctangent_next = 24'sd20860;
      4'd8:    arctangent_next = 24'sd10430;
      4'd9:    arctangent_next = 24'sd5215;
      4'd10:   arctangent_next = 24'sd2608;
      4'd11:   arctangent_next = 24'sd1304;
      4'd12:   arctangent_next = 24'sd652;
      4'd13:   arctangent_next = 24'sd326;
      4'd14:   arctangent_next = 24'sd163;
      default: arctangent_next = 24'sd81;
    endcase
  end

  assign x_shifted = cosine >>> iteration;
  assign y_shifted = sine >>> iteration;

  // rotate toward zero residue
  assign clockwise = residue[ANGLE_UNITS-1];
  assign x_next = clockwise ? cosine + y_shifted : cosine - y_shifted;
  assign y_next = clockwise ? sine - x_shifted : sine + x_shifted;

  // fold into the quadrant: q=1 gives (-s, c), q=2 (-c, -s), q=3 (s, -c)
  assign x_swapped = quadrant[0] ? sine : cosine;
  assign y_swapped = quadrant[0] ? cosine : sine;

  // count iterations, then fold
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running <= 1'b0;
      folding <= 1'b0;
      iteration <= '0;
      done <= 1'b0;
    end else begin
      done <= folding;
      folding <= 1'b0;
      if (start) begin
        running <= 1'b1;
        iteration <= '0;
      end else if (running) begin
        iteration <= iteration + 4'd1;
        if (iteration == 4'(ITERATIONS - 1)) begin
          running <= 1'b0;
          folding <= 1'b1;
        end
      end
    end
  end

  // rotate one step a cycle
  always_ff @(posedge core_clk) begin
    arctangent <= arctangent_next;
    if (start) begin
      cosine <= GAIN_START;
      sine <= '0;
      residue <= ANGLE_UNITS'({angle[13:0], 8'h00});
      quadrant <= angle[15:14];
    end else if (running) begin
      cosine <= x_next;
      sine <= y_next;
      residue <= clockwise ? residue + arctangent : residue - arctangent;
    end else if (folding) begin
      cosine <= (quadrant[0] ^ quadrant[1]) ? -x_swapped : x_swapped;
      sine <= quadrant[1] ? -y_swapped : y_swapped;
    end
  end

endmodule
