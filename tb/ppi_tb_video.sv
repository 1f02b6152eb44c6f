// Video source for the testbench

module ppi_tb_video
  import ppi_pkg::*;
(
  input  logic       vid_clk,
  input  logic       vid_rst_n,
  output logic [7:0] vid_tdata,
  output logic       vid_tvalid,
  input  logic       vid_tready,
  output logic       vid_tlast,
  output logic       vid_tuser
);

  logic [7:0] samples [0:SPOKE_SAMPLES-1];

  int errors;
  int spokes_sent;
  bit busy;
  bit abort;
  int beats_accepted;
  realtime last_beat_time;
  longint edges;
  longint release_edge;
  bit ready_late;

  initial begin
    vid_tdata = 8'd0;
    vid_tvalid = 1'b0;
    vid_tlast = 1'b0;
    vid_tuser = 1'b0;
    errors = 0;
    spokes_sent = 0;
    busy = 1'b0;
    abort = 1'b0;
    beats_accepted = 0;
    last_beat_time = 0;
    edges = 0;
    release_edge = -1;
    ready_late = 1'b0;
  end

  function automatic void report(string text);
    errors++;
    if (errors <= 20)
      $display("error: %0.3f us: video: %s", $realtime / 1000.0, text);
  endfunction

  always @(posedge vid_clk)
    edges++;


  // Check vid_tready against the reset, half a cycle after each rising edge
  always @(negedge vid_clk) begin
    if (!vid_rst_n) begin
      if (vid_tready)
        report("vid_tready high while vid_rst_n is asserted");
      ready_late = 1'b1;
      release_edge = -1;
    end else if (ready_late) begin
      if (release_edge < 0)
        release_edge = edges;
      if (vid_tready)
        ready_late = 1'b0;
      else if (edges - release_edge >= 4)
        report($sformatf("vid_tready still low %0d cycles after vid_rst_n rose", edges - release_edge));
    end
  end

  // Present one beat at a falling edge and hold it until a rising edge takes it
  task automatic beat(input logic [7:0] data, input logic last, input logic user);
    bit taken;
    vid_tdata = data;
    vid_tlast = last;
    vid_tuser = user;
    vid_tvalid = 1'b1;
    do begin
      taken = vid_tready && vid_rst_n && !abort;
      @(negedge vid_clk);
    end while (!taken && !abort);
    if (taken) begin
      beats_accepted++;
      last_beat_time = $realtime;
    end
  endtask

  // Send a spoke from samples[]; a length other than 2,048 makes a spoke with wrong framing
  task automatic send_spoke(input int azimuth, input int heading, input int idle_cycles,
                            input int length = SPOKE_SAMPLES, input bit at_once = 1'b0);
    logic [7:0] header [0:HEADER_BEATS-1];
    header[0] = azimuth[7:0];
    header[1] = azimuth[15:8];
    header[2] = heading[7:0];
    header[3] = heading[15:8];
    if (!at_once)
      @(negedge vid_clk);
    busy = 1'b1;
    abort = 1'b0;
    beats_accepted = 0;
    for (int i = 0; i < HEADER_BEATS && !abort; i++)
      beat(header[i], 1'b0, 1'b1);
    for (int n = 0; n < length && !abort; n++)
      beat(samples[n % SPOKE_SAMPLES], n == length - 1, 1'b0);
    vid_tvalid = 1'b0;
    vid_tlast = 1'b0;
    vid_tuser = 1'b0;
    if (!abort)
      spokes_sent++;
    abort = 1'b0;
    repeat (idle_cycles)
      @(negedge vid_clk);
    busy = 1'b0;
  endtask

endmodule
