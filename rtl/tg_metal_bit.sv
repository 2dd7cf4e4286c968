// One bit that a change of the metal and via layers alone can set.
//
// Both sources stand in the base layers: a tie-high cell and a tie-low cell,
// each of its own, beside a buffer that drives the bit. VALUE chooses which
// tie the buffer's input is wired to; the other tie's output stays open. A
// metal-only change moves the buffer's input from one tie to the other and
// leaves every cell where it is (specification, Spare cells and revision).
// The three cells are instances of the kit's cells, kept through synthesis
// and the flow by name (u_metal_bit*), so the bit reaches the read logic as
// a cell output and is never folded into it as a constant.
module tg_metal_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  (* keep *) sg13g2_tiehi u_high (
    .L_HI (high)
  );

  (* keep *) sg13g2_tielo u_low (
    .L_LO (low)
  );

  (* keep *) sg13g2_buf_1 u_bit (
    .A (VALUE ? high : low),
    .X (value)
  );

endmodule
