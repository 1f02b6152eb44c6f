// Synchronizer model with random resolution

// A change of d less than MAX_DELAY_NS old at the edge is taken at that edge or the next, at random.
// An older change is taken at once, because the max delay constraint on each crossing has that value.
module ppi_sync
  import ppi_pkg::*;
#(
  parameter int  STAGES       = 2,
  parameter real MAX_DELAY_NS = 10.0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] sync_stage;
  logic              late;
  logic              was_late;
  realtime           changed_at = 0;

  // note the time of the last change
  always @(posedge d or negedge d) changed_at = $realtime;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage <= '0;
      was_late <= 1'b0;
    end else begin
      late = (d != sync_stage[0]) && !was_late && ($urandom_range(1) == 1) && ($realtime - changed_at < MAX_DELAY_NS * 1ns);
      was_late <= late;
      sync_stage <= {sync_stage[STAGES-2:0], late ? sync_stage[0] : d};
    end
  end

  assign q = sync_stage[STAGES-1];

endmodule
