// Data background decoder of the memory test.
module tg_memtest_pattern #(
  parameter int WIDTH = 64
) (
  input  logic [2:0]       background,
  input  logic             invert,
  output logic [WIDTH-1:0] pattern
);

  // Background 0 is solid. In background b, bit i of the word is bit b-1 of
  // i, so every two bits of a word differ in at least one background.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    localparam logic [7:0] STRIPES = {1'b0, 6'(i), 1'b0};

    assign pattern[i] = invert ^ STRIPES[background];
  end

endmodule
