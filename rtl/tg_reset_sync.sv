// Reset synchronizer that asserts and releases on its own clock.
module tg_reset_sync (
  input  logic clock,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic synchronized_n;

  // The reset level is sampled like data, so assertion also waits for a
  // clock edge. Every reset pulse must therefore cover a few clocks.
  tg_sync #(
    .WIDTH(1)
  ) u_sync (
    .clock    (clock),
    .reset_n  (1'b1),
    .data_in  (reset_in_n),
    .data_out (synchronized_n)
  );

  // Scan shift must never reset a chain, so test mode takes the port directly.
  assign reset_out_n = test_mode ? reset_in_n : synchronized_n;

endmodule
