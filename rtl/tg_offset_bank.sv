// One offset macro with its input and capture registers and its memory test compare.
module tg_offset_bank
  import tg_memtest_pkg::*;
(
  input  logic        tclk,
  input  logic        reset_n,        // tclk reset
  input  logic        test_mode,

  // read request, high in clock S+2
  input  logic        read_valid,
  input  logic [6:0]  read_set,

  // compact write bus
  input  logic        write_valid,
  input  logic        write_parity,
  input  logic [6:0]  write_set,
  input  logic [15:0] write_value,
  input  logic [3:0]  write_lanes,

  // even words in clock S+5, odd words in S+6
  output logic [63:0] offset_word,

  // memory test
  input  memtest_op_t op,             // stage register, cleared unless the group is tested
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
  logic        odd_due;
  logic [7:0]  address;
  logic [15:0] value;
  logic [3:0]  lanes;

  always_ff @(posedge tclk or negedge reset_n) begin
    if (!reset_n) begin
      enable <= 1'b0;
      read_enable <= 1'b0;
      write_enable <= 1'b0;
      odd_due <= 1'b0;
    end else begin
      enable <= read_valid || odd_due || write_valid || op.read || op.write;
      read_enable <= read_valid || odd_due || op.read;
      write_enable <= write_valid || op.write;
      odd_due <= read_valid;
    end
  end

  // Even address {0, set} in S+2, odd address {1, set} in S+3.
  always_ff @(posedge tclk) begin
    if (read_valid) begin
      address <= {1'b0, read_set};
    end else if (odd_due) begin
      address <= {1'b1, address[6:0]};
    end else if (op.read || op.write) begin
      address <= op.address;
    end else begin
      address <= {write_parity, write_set};
    end
    value <= write_value;
    lanes <= write_lanes;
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
  logic [63:0] bist_data;
  logic [63:0] bist_mask;

  tg_memtest_pattern #(
    .WIDTH(64)
  ) u_pattern (
    .background (data_background),
    .invert     (data_invert),
    .pattern    (bist_data)
  );

  for (genvar i = 0; i < 64; i++) begin : g_mask
    assign bist_mask[i] = !mask_enable || (mask_odd == (i % 2 == 1));
  end

  // MACRO
  logic [63:0] read_data;

  tg_sram_256x64 u_sram (
    .clock        (tclk),
    .test_mode    (test_mode),
    .enable       (enable),
    .write_enable (write_enable),
    .read_enable  (read_enable),
    .address      (address),
    .write_data   (value),
    .write_lanes  (lanes),
    .read_data    (read_data),
    .bist_enable  (bist_enable),
    .bist_data    (bist_data),
    .bist_mask    (bist_mask)
  );

  // CAPTURE
  // The capture register sits at the macro pins and does nothing else, since
  // the macro's clock-to-output takes most of the clock. It drives the tile's
  // north edge directly, a wire of about 1 mm that has the next clock.
  logic [63:0] capture;

  always_ff @(posedge tclk) begin
    capture <= read_data;
  end

  assign offset_word = capture;

  // MEMORY TEST COMPARE
  // Only the fail flag leaves the macro's side of the strip.
  logic [63:0] difference;
  logic        good;

  assign difference = capture ^ bist_data;

  tg_memtest_check #(
    .WIDTH(64)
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
