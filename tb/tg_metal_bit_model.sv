// Behavioural metal revision bit for benches that read the top as bench files.
//
// The tile's sign-off reads the top's RTL as part of its bench, where the
// kit's cell models of rtl/tg_metal_bit.sv are not given. This model gives
// the same value, which the bench checks against the specification.
module tg_metal_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  assign value = VALUE;

endmodule
