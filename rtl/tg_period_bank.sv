// One period macro shared by an even and an odd group on alternate clocks.
module tg_period_bank
  import tg_memtest_pkg::*;
(
  input  logic        tclk,
  input  logic        reset_n,          // tclk reset
  input  logic        test_mode,
  input  logic        slot,             // 0 serves the even group, 1 the odd group

  input  logic [1:0]  request_valid,
  input  logic [1:0]  request_write,
  input  logic [6:0]  request_set [2],
  input  logic [23:0] request_period [2],

  output logic [23:0] period_word,      // read data three clocks after the request

  // memory test
  input  memtest_op_t op,               // stage register, cleared unless this macro is tested
  input  logic [2:0]  data_background,
  input  logic        data_invert,
  input  logic        mask_enable,
  input  logic        mask_odd,
  output logic        fail
);

  // INPUT REGISTERS
  logic        enable;
  logic        read_enable;
  logic        write_enable;
  logic [7:0]  address;
  logic [23:0] period;

  always_ff @(posedge tclk or negedge reset_n) begin
    if (!reset_n) begin
      enable <= 1'b0;
      read_enable <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      enable <= request_valid[slot] || op.read || op.write;
      read_enable <= (request_valid[slot] && !request_write[slot]) || op.read;
      write_enable <= (request_valid[slot] && request_write[slot]) || op.write;
    end
  end

  always_ff @(posedge tclk) begin
    address <= op.read || op.write ? op.address : {slot, request_set[slot]};
    period <= request_period[slot];
  end

  // A_BIST_EN has no reset of its own. It follows the stage register, so a
  // tclk reset takes it low two clocks after the enables, never inside an
  // access.
  logic bist_enable;

  always_ff @(posedge tclk) begin
    bist_enable <= op.select;
  end

  // MEMORY TEST DATA AND MASK
  // The bit mask is all ones, or the odd or the even bits alone.
  logic [31:0] bist_data;
  logic [31:0] bist_mask;

  tg_memtest_pattern #(
    .WIDTH(32)
  ) u_pattern (
    .background (data_background),
    .invert     (data_invert),
    .pattern    (bist_data)
  );

  for (genvar i = 0; i < 32; i++) begin : g_mask
    assign bist_mask[i] = !mask_enable || (mask_odd == (i % 2 == 1));
  end

  // MACRO
  logic [31:0] read_data;

  tg_sram_256x32 u_sram (
    .clock        (tclk),
    .test_mode    (test_mode),
    .enable       (enable),
    .write_enable (write_enable),
    .read_enable  (read_enable),
    .address      (address),
    .write_data   ({8'd0, period}),
    .read_data    (read_data),
    .bist_enable  (bist_enable),
    .bist_data    (bist_data),
    .bist_mask    (bist_mask)
  );

  // CAPTURE
  // Bits 31:24 are captured for the memory test alone.
  logic [7:0] unused_bits;

  always_ff @(posedge tclk) begin
    period_word <= read_data[23:0];
    unused_bits <= read_data[31:24];
  end

  // MEMORY TEST COMPARE
  logic [31:0] difference;
  logic        good;

  assign difference = {unused_bits, period_word} ^ bist_data;

  tg_memtest_check #(
    .WIDTH(32)
  ) u_check (
    .difference  (difference),
    .expect_even (op.expect_even),
    .expect_odd  (op.expect_odd),
    .good        (good)
  );

  // The fail flag takes no reset, which keeps the tclk reset's tree out of
  // the channels. The status register shows it only once a session has
  // cleared it.
  always_ff @(posedge tclk) begin
    if (op.clear) begin
      fail <= 1'b0;
    end else if (op.compare && !good) begin
      fail <= 1'b1;
    end
  end

endmodule
