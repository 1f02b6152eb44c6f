// Power activity recorder of the decay testbench

module ppi_power_decay_tb;
  ppi_decay_tb bench ();

  initial begin
    string file;
    realtime from_ns;
    realtime to_ns;

    // run the testbench to its end without a dump, or take the window
    if ($test$plusargs("whole")) begin
      $display("power: whole run without a dump");
    end else if (!$value$plusargs("vcd=%s", file) || !$value$plusargs("from_ns=%f", from_ns) ||
                 !$value$plusargs("to_ns=%f", to_ns) || to_ns <= from_ns) begin
      $display("POWER FAIL: +vcd=, +from_ns= and +to_ns= must give a file and a window, or +whole no window");
      $finish;
    end else begin
      // dump the window
      // The testbench runs unchanged, and the dump holds only this window of its run.
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      $display("power: dumping from %0.0f ns", $realtime);
      #(to_ns - from_ns);
      $display("power: window ends at %0.0f ns", $realtime);

      // stop just after the bench has printed the window's end
      #1.0;
      $dumpflush;
      $finish;
    end
  end
endmodule
