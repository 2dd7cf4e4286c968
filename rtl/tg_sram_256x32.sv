// Wrapper of the 256x32 single-port period macro.
module tg_sram_256x32 (
  input  logic        clock,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write_enable,
  input  logic        read_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // MACRO
  // A period write always replaces the whole word, so the bit mask is tied high.
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clock),
    .A_MEN       (enable & ~test_mode),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

endmodule
