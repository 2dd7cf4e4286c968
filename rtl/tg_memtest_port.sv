// Memory test pattern registers of one macro.
module tg_memtest_port
  import tg_memtest_pkg::*;
(
  input  logic        tclk,
  input  memtest_op_t op,                 // from the group's stage register

  output logic [2:0]  data_background,
  output logic        data_invert,
  output logic        mask_enable,
  output logic        mask_odd
);

  // WRITE PATTERN
  // The controller changes these fields only with an element's first
  // access, after two clocks without access, so the BIST data and mask pins
  // never change at an edge at which the macro writes. The constraints rely
  // on that for their hold check, and no reset is needed because the stage
  // register is cleared by one.
  always_ff @(posedge tclk) begin
    data_background <= op.data_background;
    data_invert <= op.data_invert;
    mask_enable <= op.mask_enable;
    mask_odd <= op.mask_odd;
  end

endmodule
