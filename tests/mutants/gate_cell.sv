module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  // The cell latches its enable while CLK is low. Here a falling-edge
  // register takes it instead, which gives the same gated clock because the
  // enable of every tile changes only after rising tclk edges.
  logic enable = 1'b0;

  always_ff @(negedge CLK) begin
    enable <= GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
