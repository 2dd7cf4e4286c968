// Data background decoder of the memory test.
module tg_memtest_pattern #(
  parameter int WIDTH = 64
) (
  input  logic [2:0]       background,
  input  logic             invert,
  output logic [WIDTH-1:0] pattern
);

  localparam int LANES = (WIDTH + 15) / 16;

  // Background 0 is solid. In background b, bit i of the word is bit b-1 of
  // i, so every two bits of a word differ in at least one background. Bits
  // 3:0 of i pick the bit within a 16-bit lane and bits 5:4 the lane, so
  // the word is one lane pattern with each lane flipped or not.
  logic [15:0]      lane;
  logic [LANES-1:0] flip;

  for (genvar j = 0; j < 16; j++) begin : g_lane
    localparam logic [7:0] STRIPES = {3'd0, 4'(j), 1'b0};

    assign lane[j] = STRIPES[background];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_flip
    localparam logic [7:0] STRIPES = {1'b0, 2'(l), 5'd0};

    assign flip[l] = invert ^ STRIPES[background];
  end

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    assign pattern[i] = lane[i % 16] ^ flip[i / 16];
  end

endmodule
