// Reset synchronizer

module ppi_reset_sync
  import ppi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] release_stage;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // hold the domain out of reset for scan
  assign rst_sync_n = release_stage[1] | test_mode;

endmodule
