// Memory test pattern and compare registers for the macros of one channel.
module tg_memtest_port
  import tg_memtest_pkg::*;
(
  input  logic        tclk,
  input  memtest_op_t op,                 // from the group's stage register

  output logic [2:0]  data_background,
  output logic        data_invert,
  output logic        mask_enable,
  output logic        mask_odd,
  output logic        compare,
  output logic        expect_even,
  output logic        expect_odd
);

  // WRITE PATTERN
  // The controller changes these fields only with an element's first
  // access, after two clocks without access, so the BIST data and mask pins
  // never change at an edge at which the macro writes. The constraints rely
  // on that for their hold check, and no reset is needed because the stage
  // register is cleared by one. Each macro decodes its own data and mask
  // beside its pins, since the two macros of a channel face each other
  // turned by 180 degrees, and a bit sits at opposite ends of their edges.
  always_ff @(posedge tclk) begin
    data_background <= op.data_background;
    data_invert <= op.data_invert;
    mask_enable <= op.mask_enable;
    mask_odd <= op.mask_odd;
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
