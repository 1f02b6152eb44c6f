// Synchronizer model with random resolution

// Each change of d reaches the first stage either at once or one cycle late, as a
// metastable first stage might resolve, so crossings are tested over both timings.
module ppi_sync
  import ppi_pkg::*;
#(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] sync_stage;
  logic              late;
  logic              was_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage <= '0;
      was_late <= 1'b0;
    end else begin
      late = (d != sync_stage[0]) && !was_late && ($urandom_range(1) == 1);
      was_late <= late;
      sync_stage <= {sync_stage[STAGES-2:0], late ? sync_stage[0] : d};
    end
  end

  assign q = sync_stage[STAGES-1];

endmodule
