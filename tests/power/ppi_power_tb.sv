// Power activity recorder

module ppi_power_tb;
  ppi_tb bench ();

  initial begin
    string file;
    realtime from_ns;
    realtime to_ns;

    // take the window
    if (!$value$plusargs("vcd=%s", file) || !$value$plusargs("from_ns=%f", from_ns) ||
        !$value$plusargs("to_ns=%f", to_ns) || to_ns <= from_ns) begin
      $display("POWER FAIL: +vcd=, +from_ns= and +to_ns= must give a file and a window");
      $finish;
    end

    // dump the window
    // The top-level testbench runs unchanged, and the dump holds only this window of its run.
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
endmodule
