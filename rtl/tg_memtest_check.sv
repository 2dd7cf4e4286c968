// Memory test compare of one read word.
module tg_memtest_check #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] difference,     // read word XOR data pattern
  input  logic             expect_even,
  input  logic             expect_odd,
  output logic             good
);

  logic [WIDTH/2-1:0] even_bits;
  logic [WIDTH/2-1:0] odd_bits;

  for (genvar i = 0; i < WIDTH / 2; i++) begin : g_split
    assign even_bits[i] = difference[2*i];
    assign odd_bits[i] = difference[2*i+1];
  end

  assign good = (expect_even ? &even_bits : ~|even_bits) && (expect_odd ? &odd_bits : ~|odd_bits);

endmodule
