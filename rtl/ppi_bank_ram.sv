// Bank RAM wrapper

module ppi_bank_ram
  import ppi_pkg::*;
(
  input  logic                       scan_en,

  input  logic                       clk,
  input  logic                       enable,
  input  logic                       write,
  input  logic [MACRO_ADDR_BITS-1:0] address,
  input  logic [WORD_BITS-1:0]       write_data,
  input  logic [WORD_BITS-1:0]       write_mask,
  output logic [WORD_BITS-1:0]       read_data
);

  // Hold the macro disabled while the scan chains shift, because the
  // launch registers then drive random enables and addresses.
  logic select;

  assign select = enable & ~scan_en;

  // hold BIST off, A_DLY high as the datasheet asks
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (select),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

endmodule
