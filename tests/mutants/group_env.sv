module group_env (
  input  logic clock,
  input  logic reset_request_n,
  input  logic link_request,
  input  logic empty_request,
  output logic trigger
);

  // rst_n comes from the top's reset synchronizer and link_reset from the
  // tile's input register, so both change only at clock edges. link_reset
  // lasts at least two clocks, or finds the prefetch queue empty in its one
  // clock, as link_reset_rule proves from the reset pins. SHORT_LINK_RESET
  // drops that rule, for the case that must fail.
  logic rst_n = 1'b0;
  logic link_reset = 1'b0;
  logic link_reset_before = 1'b0;

  always_ff @(posedge clock) begin
    rst_n <= reset_request_n;
    link_reset_before <= link_reset;
`ifdef SHORT_LINK_RESET
    link_reset <= link_request;
`else
    link_reset <= link_request || (link_reset && !link_reset_before && !empty_request);
`endif
  end

  miter u_miter (
    .in_clock          (clock),
    .in_rst_n          (rst_n),
    .in_link_reset     (link_reset),
    .in_prefetch_empty (empty_request),
    .trigger           (trigger)
  );

endmodule
