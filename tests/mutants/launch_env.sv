module launch_env (
  input  logic clock,
  input  logic reset_request_n,
  input  logic pop_request,
  output logic trigger
);

  // rst_n comes from the top's reset synchronizer and pop from the group
  // control's registers, so both change only at clock edges. Pops are at
  // least two clocks apart, because every period is clamped to 2.0 or more.
  // CLOSE_POPS drops that rule, for the case that must fail. The phase, set,
  // control and enables stay free.
  logic rst_n = 1'b0;
  logic pop = 1'b0;

  always_ff @(posedge clock) begin
    rst_n <= reset_request_n;
`ifdef CLOSE_POPS
    pop <= pop_request;
`else
    pop <= pop_request && !pop;
`endif
  end

  miter u_miter (
    .in_clock (clock),
    .in_rst_n (rst_n),
    .in_pop   (pop),
    .trigger  (trigger)
  );

endmodule
