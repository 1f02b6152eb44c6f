// Update switch testbench

module tb_update_switch;
  import ppi_pkg::*;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [1:0] lane_valid = '0;
  logic [1:0][1:0] lane_partition = '0;
  logic [1:0][11:0] lane_tag = '0;
  logic [1:0][3:0] lane_nibble = '0;
  logic [1:0][3:0] lane_value = '0;
  logic [1:0] lane_ready;
  logic [3:0] upd_valid;
  logic [3:0][11:0] upd_word;
  logic [3:0][3:0] upd_nibble;
  logic [3:0][3:0] upd_value;
  logic [3:0] upd_credit = '0;
  logic [3:0] upd_valid_next;
  logic switch_empty;

  int errors = 0;
  int accepted = 0;
  int delivered = 0;
  int cycles = 0;
  int drain_percent = 100;
  int mode = 0;
  bit generate_lanes = 1'b0;
  bit corrupt = $test$plusargs("corrupt");
  logic [19:0] scoreboard [4][$];
  logic [19:0] bank_fifo [4][$];
  logic [15:0] sequence_number = '0;

  always #5 core_clk = ~core_clk;

  ppi_update_switch dut (.*);

  // check that the next-state output gives each port valid a cycle ahead
  logic [3:0] upd_valid_foretold = '0;

  always @(posedge core_clk) begin
    if (core_rst_n && upd_valid !== upd_valid_foretold) begin
      $display("FAIL upd_valid %b, next state a cycle before %b", upd_valid, upd_valid_foretold);
      errors++;
    end
    upd_valid_foretold <= upd_valid_next;
  end

  function automatic logic [1:0] pick_partition();
    case (mode)
      0: return 2'($urandom());
      1: return 2'd2;
      default: return 2'($urandom_range(1));
    endcase
  endfunction

  // walker-like source: a stall holds every lane until all are taken
  always @(posedge core_clk) begin
    logic free;
    free = (!lane_valid[0] || lane_ready[0]) && (!lane_valid[1] || lane_ready[1]);
    if (lane_valid[1] && lane_ready[1] && lane_valid[0] && !lane_ready[0] && lane_partition[0] == lane_partition[1]) begin
      $display("FAIL lane 1 taken ahead of lane 0 for partition %0d", lane_partition[0]);
      errors++;
    end
    for (int l = 0; l < 2; l++) begin
      if (lane_valid[l] && lane_ready[l]) begin
        if (!(corrupt && accepted == 500)) begin
          scoreboard[lane_partition[l]].push_back({lane_tag[l], lane_nibble[l], lane_value[l]});
        end
        accepted++;
      end
    end
    if (free) begin
      for (int l = 0; l < 2; l++) begin
        lane_valid[l] <= generate_lanes && ($urandom_range(99) < 80);
        lane_partition[l] <= pick_partition();
        lane_tag[l] <= 12'(sequence_number * 2 + l);
        lane_nibble[l] <= 4'($urandom());
        lane_value[l] <= 4'($urandom());
      end
      sequence_number <= sequence_number + 16'd1;
    end else begin
      lane_valid <= lane_valid & ~lane_ready;
    end
  end

  // partitions: four-entry input FIFO, one credit per entry freed
  always @(posedge core_clk) begin
    cycles++;
    for (int p = 0; p < 4; p++) begin
      upd_credit[p] <= 1'b0;
      if (bank_fifo[p].size() != 0 && ($urandom_range(99) < drain_percent)) begin
        logic [19:0] got;
        logic [19:0] want;
        got = bank_fifo[p].pop_front();
        want = scoreboard[p].pop_front();
        if (got != want) begin
          $display("FAIL partition %0d got %h want %h", p, got, want);
          errors++;
        end
        delivered++;
        upd_credit[p] <= 1'b1;
      end
      if (upd_valid[p]) begin
        if (bank_fifo[p].size() == UPDATE_CREDITS) begin
          $display("FAIL partition %0d FIFO overflow", p);
          errors++;
        end
        bank_fifo[p].push_back({upd_word[p], upd_nibble[p], upd_value[p]});
      end
    end
  end

  // switch_empty describes the cycle before, so compare it with what was owed then
  int owed_before = 0;

  always @(negedge core_clk) begin
    int owed;
    owed = int'(lane_valid[0]) + int'(lane_valid[1]);
    for (int p = 0; p < 4; p++) begin
      owed += scoreboard[p].size();
    end
    if (switch_empty && owed_before != 0) begin
      $display("FAIL switch_empty with %0d updates owed in the cycle before", owed_before);
      errors++;
    end
    owed_before = owed;
  end

  task automatic phase(input string name, input int phase_mode, input int percent, input int length);
    int start_accepted;
    int start_cycles;
    mode = phase_mode;
    drain_percent = percent;
    start_accepted = accepted;
    start_cycles = cycles;
    generate_lanes = 1'b1;
    repeat (length) @(posedge core_clk);
    generate_lanes = 1'b0;
    $display("switch: %s: %0d updates in %0d cycles", name, accepted - start_accepted, cycles - start_cycles);
  endtask

  task automatic drain();
    int wait_cycles = 0;
    while (!switch_empty && wait_cycles < 1000) begin
      @(posedge core_clk);
      wait_cycles++;
    end
    if (!switch_empty) begin
      $display("FAIL switch never empty");
      errors++;
    end
  endtask

  initial begin
    repeat (5) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (5) @(posedge core_clk);
    if (!switch_empty) begin
      $display("FAIL switch not empty after reset");
      errors++;
    end
    phase("random partitions, fast drain", 0, 100, 5000);
    drain();
    phase("random partitions, slow drain", 0, 30, 5000);
    drain();
    phase("one partition", 1, 100, 3000);
    drain();
    phase("two partitions, uneven drain", 2, 60, 5000);
    drain();
    if (accepted != delivered) begin
      $display("FAIL %0d accepted, %0d delivered", accepted, delivered);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_update_switch");
    end else begin
      $display("FAIL tb_update_switch: %0d errors", errors);
    end
    $finish;
  end

endmodule
