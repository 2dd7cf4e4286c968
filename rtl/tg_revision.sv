// Revision register of the block (interface, status register 0x28).
//
// Bits 31:16 give the base-layer revision, written here in the RTL: the
// release's major number in 31:24 and its minor number in 23:16. Bits 7:0
// give the metal revision, one tg_metal_bit each, which a change of the
// metal and via layers alone can set. Bits 15:8 read zero.
module tg_revision (
  output logic [31:0] revision
);

  localparam logic [15:0] BASE_REVISION  = 16'h0105;  // release 1.5
  localparam logic [7:0]  METAL_REVISION = 8'h00;

  logic [7:0] metal;

  for (genvar i = 0; i < 8; i++) begin : g_metal
    tg_metal_bit #(
      .VALUE (METAL_REVISION[i])
    ) u_metal_bit (
      .value (metal[i])
    );
  end

  assign revision = {BASE_REVISION, 8'h00, metal};

endmodule
