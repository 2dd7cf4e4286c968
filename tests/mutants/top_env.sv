module top_env (
  input  logic test_request,
  output logic trigger
);

  // FREE_TEST_MODE lets test_mode change, for the case that must fail.
  logic test_mode;

`ifdef FREE_TEST_MODE
  assign test_mode = test_request;
`else
  assign test_mode = 1'b0;
`endif

  miter u_miter (
    .in_test_mode (test_mode),
    .in_scan_en   (1'b0),
    .trigger      (trigger)
  );

endmodule
