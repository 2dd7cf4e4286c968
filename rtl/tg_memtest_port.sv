// Memory test data, mask and compare fields for the macros of one channel.
module tg_memtest_port
  import tg_memtest_pkg::*;
#(
  parameter int WIDTH = 64
) (
  input  logic             tclk,
  input  memtest_op_t      op,               // from the group's stage register

  output logic [WIDTH-1:0] bist_data,
  output logic [WIDTH-1:0] bist_mask,
  output logic             compare,
  output logic             expect_even,
  output logic             expect_odd
);

  // WRITE PATTERN
  // The controller changes these fields only with an element's first
  // access, after two clocks without access, so the BIST data and mask pins
  // never change at an edge at which the macro writes. The constraints rely
  // on that for their hold check, and no reset is needed because the stage
  // register is cleared by one.
  logic [2:0] data_background;
  logic       data_invert;
  logic       mask_enable;
  logic       mask_odd;

  always_ff @(posedge tclk) begin
    data_background <= op.data_background;
    data_invert <= op.data_invert;
    mask_enable <= op.mask_enable;
    mask_odd <= op.mask_odd;
  end

  tg_memtest_pattern #(
    .WIDTH(WIDTH)
  ) u_data (
    .background (data_background),
    .invert     (data_invert),
    .pattern    (bist_data)
  );

  // The bit mask is all ones, or the odd or the even bits alone.
  for (genvar i = 0; i < WIDTH; i++) begin : g_mask
    assign bist_mask[i] = !mask_enable || (mask_odd == (i % 2 == 1));
  end

  // COMPARE FIELDS
  // These come two clocks after their read, in step with the capture
  // register at the macro pins. The data pattern is still that of the
  // read's element then, since an element ends with two clocks without
  // access, and the read word XOR the pattern is the same on all even and on
  // all odd bits of a good word.
  always_ff @(posedge tclk) begin
    compare <= op.compare;
    expect_even <= op.expect_even;
    expect_odd <= op.expect_odd;
  end

endmodule
