// Reset in the first step

module formal_reset (input wire core_rst_n);

  always @* begin
    if ($initstate) begin
      assume (!core_rst_n);
    end
  end

endmodule
