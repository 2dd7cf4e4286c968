module tile_env (
  input  logic tclk,
  input  logic reset_request_n,
  input  logic link_request,
  output logic trigger
);

  // The top drives rst_n from a synchronizer on tclk and link_rst from a
  // register behind another, so both change only at tclk edges. link_rst
  // lasts at least seven tclk clocks (link_reset_rule), except the tail of a
  // link reset that overlapped a tclk reset, which rises in the first clock
  // after rst_n. SHORT_LINK_RESET drops that rule, for the case that must
  // fail.
  logic       rst_n = 1'b0;
  logic       rst_n_before = 1'b0;
  logic       link_rst = 1'b0;
  logic [2:0] hold = 3'd0;

  always_ff @(posedge tclk) begin
    rst_n <= reset_request_n;
    rst_n_before <= rst_n;
`ifdef SHORT_LINK_RESET
    link_rst <= link_request;
`else
    if (link_rst && hold != 3'd0) begin
      hold <= hold - 3'd1;
    end else begin
      link_rst <= link_request;
      hold <= (link_request && !link_rst && rst_n_before) ? 3'd6 : 3'd0;
    end
`endif
  end

  miter u_miter (
    .in_tclk      (tclk),
    .in_rst_n     (rst_n),
    .in_link_rst  (link_rst),
    .in_test_mode (1'b0),
    .in_scan_en   (1'b0),
    .trigger      (trigger)
  );

endmodule
