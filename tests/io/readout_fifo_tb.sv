// Pixel FIFO testbench

module readout_fifo_tb;
  import ppi_pkg::*;

  localparam int WIDTH = 18;

  logic             write_clk = 1'b0;
  logic             read_clk = 1'b0;
  logic             write_rst_n = 1'b0;
  logic             read_rst_n = 1'b0;
  logic             write_valid = 1'b0;
  logic [WIDTH-1:0] write_data = '0;
  logic             write_ready;
  logic             write_restart;
  logic             read_valid;
  logic [WIDTH-1:0] read_data;
  logic             read_ready = 1'b0;
  logic             read_restart;

  ppi_readout_fifo #(
    .WIDTH      (WIDTH),
    .DEPTH_BITS (4)
  ) dut (
    .write_clk      (write_clk),
    .write_free_clk (write_clk),
    .write_rst_n    (write_rst_n),
    .write_valid    (write_valid),
    .write_data     (write_data),
    .write_ready    (write_ready),
    .write_restart  (write_restart),
    .read_clk       (read_clk),
    .read_rst_n     (read_rst_n),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .read_ready     (read_ready),
    .read_restart   (read_restart)
  );

  // core and pixel clocks
  real write_half_ns = 5.0;
  real read_half_ns = 7.692;

  always #(write_half_ns * 1ns) write_clk = ~write_clk;

  initial begin
    #(3.1ns);
    forever #(read_half_ns * 1ns) read_clk = ~read_clk;
  end

  // writes accepted into the FIFO, with the time of each
  logic [WIDTH-1:0] expected [$];
  time              written_at [$];
  time              last_reset_at = 0;

  // A write taken while the flag of a new reset on the other side is still crossing can be lost too.
  localparam time LOSS_WINDOW = 60ns;
  int               errors = 0;
  int               reads = 0;
  int               writes = 0;
  int               lost = 0;
  int               reads_since_reset = 0;
  logic [WIDTH-1:0] next_value = 1;
  int               write_percent = 70;
  int               read_percent = 70;
  bit               traffic = 1'b1;

  // write a rising count with random gaps
  always @(posedge write_clk) begin
    if (write_valid && write_ready) begin
      if (!write_restart) begin
        expected.push_back(write_data);
        written_at.push_back($time);
        writes++;
      end
      next_value <= next_value + 1'b1;
      write_data <= next_value + 1'b1;
      write_valid <= traffic && ($urandom_range(99) < write_percent);
    end else if (!write_valid) begin
      write_data <= next_value;
      write_valid <= traffic && ($urandom_range(99) < write_percent);
    end
  end

  // read with random stalls and check order, data and losses
  always @(posedge read_clk) begin
    if (read_valid && !read_rst_n) begin
      $display("ERROR %0t: read_valid while the read side is in reset", $time);
      errors++;
    end
    if (read_valid && read_ready) begin
      int position;
      position = -1;
      foreach (expected[i]) begin
        if (expected[i] == read_data && position < 0) begin
          position = i;
        end
      end
      if (position < 0) begin
        $display("ERROR %0t: read %0d was never written or was read before", $time, read_data);
        errors++;
      end else begin
        for (int i = 0; i < position; i++) begin
          if (written_at[0] > last_reset_at + LOSS_WINDOW) begin
            $display("ERROR %0t: entry %0d written at %0t lost without a reset", $time, expected[0], written_at[0]);
            errors++;
          end
          lost++;
          void'(expected.pop_front());
          void'(written_at.pop_front());
        end
        void'(expected.pop_front());
        void'(written_at.pop_front());
        reads++;
        reads_since_reset++;
      end
    end
    read_ready <= ($urandom_range(99) < read_percent);
  end

  // hold one side in reset
  task automatic reset_side(input bit write_side, input int length_ns);
    if (write_side) begin
      write_rst_n = 1'b0;
    end else begin
      read_rst_n = 1'b0;
    end
    last_reset_at = $time;
    #(length_ns * 1ns);
    if (write_side) begin
      write_rst_n = 1'b1;
    end else begin
      read_rst_n = 1'b1;
    end
  endtask

  int seed;
  int rounds;
  int jitter;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 300;
    end
    jitter = $urandom_range(40);
    write_half_ns = 5.0 + (jitter - 20) / 100.0;
    jitter = $urandom_range(200);
    read_half_ns = 7.692 + (jitter - 100) / 100.0;
    $display("readout_fifo_tb: seed %0d, write period %0.2f ns, read period %0.2f ns, %0d rounds",
             seed, 2 * write_half_ns, 2 * read_half_ns, rounds);

    #(100ns);
    write_rst_n = 1'b1;
    #(7ns);
    read_rst_n = 1'b1;

    for (int round = 0; round < rounds; round++) begin
      write_percent = $urandom_range(100);
      read_percent = $urandom_range(100);
      #($urandom_range(3000, 500) * 1ns);
      case ($urandom_range(3))
        0: reset_side(1'b1, $urandom_range(200, 20));
        1: reset_side(1'b0, $urandom_range(200, 20));
        2: begin
          fork
            reset_side(1'b1, $urandom_range(200, 20));
            begin
              #($urandom_range(50) * 1ns);
              reset_side(1'b0, $urandom_range(200, 20));
            end
          join
        end
        default: ;
      endcase
      if (round % 10 == 9) begin
        $display("round %0d: %0d writes, %0d reads, %0d lost to resets", round + 1, writes, reads, lost);
      end
    end

    // drain and check that everything written since the last reset arrives
    #(2000ns);
    traffic = 1'b0;
    read_percent = 100;
    #(3000ns);
    foreach (written_at[i]) begin
      if (written_at[i] > last_reset_at + LOSS_WINDOW) begin
        $display("ERROR: entry %0d written after the last reset never arrived", expected[i]);
        errors++;
      end
    end
    if (reads < rounds * 20) begin
      $display("ERROR: only %0d reads, traffic did not recover after resets", reads);
      errors++;
    end

    $display("readout_fifo_tb: %0d writes, %0d reads, %0d lost to resets, %0d errors", writes, reads, lost, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
