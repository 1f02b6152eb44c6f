// Video receiver testbench

module video_rx_tb;
  import ppi_pkg::*;

  logic vid_clk = 1'b0;
  logic core_clk = 1'b0;
  logic vid_rst_n = 1'b1;

  always #10ns vid_clk = ~vid_clk;

  initial begin
    #(3.3ns);
    forever #5ns core_clk = ~core_clk;
  end

  // video side as the top connects it
  logic                       vid_sync_rst_n;
  logic                       video_clock_enable;
  logic                       vid_gated_clk;
  logic [7:0]                 vid_tdata = '0;
  logic                       vid_tvalid = 1'b0;
  logic                       vid_tready;
  logic                       vid_tlast = 1'b0;
  logic                       vid_tuser = 1'b0;
  logic [1:0]                 ram_write_enable;
  logic [SPOKE_ADDR_BITS-1:0] ram_write_address;
  logic [31:0]                ram_write_data;
  logic                       spoke_toggle;
  logic [1:0][15:0]           spoke_azimuth;
  logic [1:0][15:0]           spoke_heading;
  logic                       release_toggle = 1'b0;
  logic                       core_in_reset = 1'b0;
  logic                       vid_in_reset;
  logic                       drop_toggle;

  ppi_reset_sync u_vid_reset_sync (
    .clk        (vid_clk),
    .rst_n      (vid_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (vid_sync_rst_n)
  );

  ppi_clock_gate u_video_gate (
    .clk         (vid_clk),
    .enable      (video_clock_enable),
    .test_enable (1'b0),
    .gated_clk   (vid_gated_clk)
  );

  ppi_video_rx dut (
    .vid_clk            (vid_clk),
    .vid_gated_clk      (vid_gated_clk),
    .vid_rst_n          (vid_sync_rst_n),
    .video_clock_enable (video_clock_enable),
    .vid_tdata          (vid_tdata),
    .vid_tvalid         (vid_tvalid),
    .vid_tready         (vid_tready),
    .vid_tlast          (vid_tlast),
    .vid_tuser          (vid_tuser),
    .ram_write_enable   (ram_write_enable),
    .ram_write_address  (ram_write_address),
    .ram_write_data     (ram_write_data),
    .spoke_toggle       (spoke_toggle),
    .spoke_azimuth      (spoke_azimuth),
    .spoke_heading      (spoke_heading),
    .release_toggle     (release_toggle),
    .core_in_reset      (core_in_reset),
    .vid_in_reset       (vid_in_reset),
    .drop_toggle        (drop_toggle)
  );

  logic [1:0]                 read_enable = '0;
  logic [SPOKE_ADDR_BITS-1:0] read_address = '0;
  logic [1:0][31:0]           read_data;

  for (genvar b = 0; b < 2; b++) begin : g_ram
    ppi_spoke_ram u_spoke_ram (
      .scan_en       (1'b0),
      .write_clk     (vid_gated_clk),
      .write_enable  (ram_write_enable[b]),
      .write_address (ram_write_address),
      .write_data    (ram_write_data),
      .read_clk      (core_clk),
      .read_enable   (read_enable[b]),
      .read_address  (read_address),
      .read_data     (read_data[b])
    );
  end

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 12) begin
        $display("ERROR %0t: %s", $time, what);
      end
    end
  endtask

  // spokes that must land, in order
  typedef struct {
    logic [15:0] azimuth;
    logic [15:0] heading;
    int          seed;
  } spoke_t;

  spoke_t expected [$];
  int     expected_drops = 0;

  function automatic logic [7:0] sample(input int seed, input int n);
    return 8'((seed * 37) ^ (n * 11) ^ (n >> 3));
  endfunction

  // drive one beat, with random idle cycles before it
  int gap_percent = 20;

  task automatic beat(input logic [7:0] data, input bit user, input bit last);
    while ($urandom_range(99) < gap_percent) begin
      @(negedge vid_clk);
      vid_tvalid = 1'b0;
    end
    @(negedge vid_clk);
    vid_tvalid = 1'b1;
    vid_tdata = data;
    vid_tuser = user;
    vid_tlast = last;
    do begin
      @(posedge vid_clk);
    end while (!vid_tready);
    #1ns;
  endtask

  task automatic idle(input int cycles);
    @(negedge vid_clk);
    vid_tvalid = 1'b0;
    repeat (cycles) @(negedge vid_clk);
  endtask

  // send a spoke, cut or malformed as asked
  task automatic send_spoke(input int header_beats, input int samples, input bit last_at_end,
                            input bit lands, input int drops);
    spoke_t spoke;
    logic [7:0] header [4];
    spoke.azimuth = $urandom;
    spoke.heading = $urandom;
    spoke.seed = $urandom;
    header = '{spoke.azimuth[7:0], spoke.azimuth[15:8], spoke.heading[7:0], spoke.heading[15:8]};
    if (lands) begin
      expected.push_back(spoke);
    end
    expected_drops += drops;
    for (int i = 0; i < header_beats; i++) begin
      beat(header[i % 4], 1'b1, (samples == 0) && last_at_end && (i == header_beats - 1));
    end
    for (int n = 0; n < samples; n++) begin
      beat(sample(spoke.seed, n), 1'b0, last_at_end && (n == samples - 1));
    end
  endtask

  // core side: take each spoke, check it and release it
  logic [3:0] spoke_sync = '0;
  logic [3:0] drop_sync = '0;
  logic [1:0] vid_reset_sync = '0;
  logic       spoke_seen = 1'b0;
  logic       drop_seen = 1'b0;
  logic       arrival_index = 1'b0;
  int         landed = 0;
  int         drops_seen = 0;
  bit         hold_releases = 1'b0;
  int         pending = 0;
  bit         busy = 1'b0;

  always @(posedge core_clk) begin
    spoke_sync <= {spoke_sync[2:0], spoke_toggle};
    drop_sync <= {drop_sync[2:0], drop_toggle};
    vid_reset_sync <= {vid_reset_sync[0], vid_in_reset};
  end

  task automatic take_spoke(input logic index);
    spoke_t spoke;
    check(expected.size() != 0, "a spoke landed that was not expected");
    if (expected.size() != 0) begin
      spoke = expected.pop_front();
      check(spoke_azimuth[index] == spoke.azimuth && spoke_heading[index] == spoke.heading,
            $sformatf("header of buffer %0d", index));
      for (int word = 0; word < SPOKE_WORDS; word++) begin
        @(negedge core_clk);
        read_enable[index] = 1'b1;
        read_address = word;
        @(negedge core_clk);
        read_enable[index] = 1'b0;
        check(read_data[index] == {sample(spoke.seed, 4 * word + 3), sample(spoke.seed, 4 * word + 2),
                                   sample(spoke.seed, 4 * word + 1), sample(spoke.seed, 4 * word)},
              $sformatf("word %0d of buffer %0d", word, index));
      end
    end
    landed++;
  endtask

  // count drops as the core does, without gaps while a spoke is read
  always @(posedge core_clk) begin
    if (core_in_reset || vid_reset_sync[1]) begin
      drop_seen = 1'b0;
    end else if (drop_sync[3] != drop_seen) begin
      drop_seen = drop_sync[3];
      drops_seen++;
    end
  end

  // After a vid reset the core owes the receiver a release of buffer 1. This model never
  // leaves a walk running across the reset, so buffer 0 is free at once.
  initial begin
    forever begin
      @(posedge core_clk);
      if (core_in_reset) begin
        spoke_seen = 1'b0;
        arrival_index = 1'b0;
        pending = 0;
        release_toggle = 1'b0;
      end else if (vid_reset_sync[1]) begin
        spoke_seen = 1'b0;
        arrival_index = 1'b0;
        pending = 1;
        release_toggle = 1'b0;
      end else begin
        if (spoke_sync[3] != spoke_seen) begin
          spoke_seen = spoke_sync[3];
          busy = 1'b1;
          take_spoke(arrival_index);
          busy = 1'b0;
          arrival_index = ~arrival_index;
          pending++;
        end
        if (pending != 0 && !hold_releases) begin
          repeat ($urandom_range(50)) @(posedge core_clk);
          release_toggle = ~release_toggle;
          pending--;
          repeat (8) @(posedge core_clk);
        end
      end
    end
  end

  task automatic settle();
    idle(400);
    while (busy || (pending != 0 && !hold_releases)) begin
      @(posedge core_clk);
    end
    idle(50);
    check(drops_seen == expected_drops, $sformatf("%0d drops counted, %0d expected", drops_seen, expected_drops));
    check(expected.size() == 0, $sformatf("%0d spokes did not land", expected.size()));
    drops_seen = expected_drops;
    expected = {};
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("video_rx_tb: seed %0d", seed);
    #(2ns);
    vid_rst_n = 1'b0;
    #(100ns);
    check(!vid_tready, "tready high in reset");
    vid_rst_n = 1'b1;
    repeat (4) @(posedge vid_clk);
    check(vid_tready, "tready low out of reset");

    $display("step: good spokes");
    repeat (4) send_spoke(4, SPOKE_SAMPLES, 1'b1, 1'b1, 0);
    settle();

    $display("step: malformed spokes");
    send_spoke(3, SPOKE_SAMPLES, 1'b1, 1'b0, 1);
    send_spoke(5, SPOKE_SAMPLES, 1'b1, 1'b0, 1);
    send_spoke(4, 1000, 1'b1, 1'b0, 1);
    send_spoke(4, 1, 1'b1, 1'b0, 1);
    send_spoke(4, SPOKE_SAMPLES + 2, 1'b1, 1'b0, 1);
    send_spoke(4, SPOKE_SAMPLES, 1'b0, 1'b0, 1);
    send_spoke(4, SPOKE_SAMPLES, 1'b1, 1'b1, 0);
    send_spoke(4, 700, 1'b0, 1'b0, 1);
    send_spoke(4, SPOKE_SAMPLES, 1'b1, 1'b1, 0);
    send_spoke(1, 0, 1'b1, 1'b0, 1);
    send_spoke(4, 300, 1'b0, 1'b0, 1);
    send_spoke(1, 0, 1'b1, 1'b0, 1);
    send_spoke(4, SPOKE_SAMPLES, 1'b1, 1'b1, 0);
    settle();

    $display("step: burst of one-beat spokes");
    gap_percent = 0;
    repeat (12) send_spoke(1, 0, 1'b1, 1'b0, 1);
    gap_percent = 20;
    settle();

    $display("step: no free buffer");
    hold_releases = 1'b1;
    send_spoke(4, SPOKE_SAMPLES, 1'b1, 1'b1, 0);
    send_spoke(4, SPOKE_SAMPLES, 1'b1, 1'b1, 0);
    send_spoke(4, SPOKE_SAMPLES, 1'b1, 1'b0, 1);
    idle(200);
    hold_releases = 1'b0;
    idle(300);
    send_spoke(4, SPOKE_SAMPLES, 1'b1, 1'b1, 0);
    settle();

    $display("step: core reset in mid-spoke");
    fork
      send_spoke(4, SPOKE_SAMPLES, 1'b1, 1'b0, 0);
      begin
        repeat (700) @(posedge vid_clk);
        @(posedge core_clk);
        core_in_reset = 1'b1;
        #(300ns);
        @(posedge core_clk);
        core_in_reset = 1'b0;
      end
    join
    send_spoke(4, SPOKE_SAMPLES, 1'b1, 1'b1, 0);
    settle();

    $display("step: video reset in mid-spoke");
    fork
      send_spoke(4, SPOKE_SAMPLES, 1'b1, 1'b0, 0);
      begin
        repeat (900) @(posedge vid_clk);
        vid_rst_n = 1'b0;
        #(40ns);
        vid_rst_n = 1'b1;
      end
    join
    send_spoke(4, SPOKE_SAMPLES, 1'b1, 1'b1, 0);
    send_spoke(4, SPOKE_SAMPLES, 1'b1, 1'b1, 0);
    settle();

    $display("step: gate closes while idle");
    idle(20);
    check(!video_clock_enable, "video clock gate open while idle");

    $display("video_rx_tb: %0d spokes landed, %0d drops counted, %0d checks, %0d errors", landed, drops_seen, checks, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  initial begin
    #(20ms);
    $display("ERROR: watchdog");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
