module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  logic enable;

  // This model stands in for the kit's Verilog in the four-state simulator,
  // which rejects the kit's unnamed primitive instance. The latch updates with
  // a nonblocking assignment, as in the sign-off's own model of the cell.
  always @(edge CLK or edge GATE or edge SCE) begin
    if (!CLK) enable <= GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
