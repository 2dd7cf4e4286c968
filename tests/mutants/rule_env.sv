module rule_env (
  input  logic tclk,
  input  logic tclk_request_n,
  input  logic link_request_n,
  output logic trigger
);

  // LINK RESET PIN
  // lclk_rst_n changes just after tclk edges and, once low, is sampled low
  // at 7 edges at least: a pulse of 8 tclk periods whose ends both meet an
  // edge. tclk_rst_n is free in every step. SHORT_LINK_RESET lets the link
  // reset rise after one edge, for the case that must fail.
`ifdef SHORT_LINK_RESET
  localparam int PIN_EDGES = 1;
`else
  localparam int PIN_EDGES = 7;
`endif

  logic       lclk_rst_n = 1'b0;
  logic [2:0] low_edges = 3'd0;
  logic [2:0] low_edges_next;

  assign low_edges_next = lclk_rst_n ? 3'd0 : (low_edges == 3'd7 ? 3'd7 : low_edges + 3'd1);

  always_ff @(posedge tclk) begin
    low_edges <= low_edges_next;
    if (lclk_rst_n || low_edges_next >= 3'(PIN_EDGES)) begin
      lclk_rst_n <= link_request_n;
    end
  end

  // DESIGN
  logic rst_n;
  logic link_rst;
  logic group_clock;
  logic link_reset;
  logic prefetch_empty;

  tg_top u_top (
    .tclk                    (tclk),
    .tclk_rst_n              (tclk_request_n),
    .lclk_rst_n              (lclk_rst_n),
    .test_mode               (1'b0),
    .scan_en                 (1'b0),
    .tclk_reset_n            (rst_n),
    .\u_tile0.link_rst       (link_rst),
    .\u_tile0.clock          (group_clock),
    .\u_tile0.link_rst_q     (link_reset),
    .\u_tile0.prefetch_empty (prefetch_empty)
  );

  // TILE PORT
  // link_rst lasts 7 tclk clocks. A link reset that overlapped a tclk reset
  // shows only its tail, which rises at the first tclk edge after rst_n and
  // may last one clock, and is not judged.
  logic [1:0] since_reset = '0;
  logic [2:0] port_high = '0;
  logic       port_tail = 1'b0;

  always_ff @(posedge tclk or negedge rst_n) begin
    if (!rst_n) begin
      since_reset <= '0;
      port_high <= '0;
      port_tail <= 1'b0;
    end else begin
      if (since_reset != 2'd2) since_reset <= since_reset + 2'd1;
      if (link_rst) begin
        if (port_high != 3'd7) port_high <= port_high + 3'd1;
        if (port_high == 3'd0) port_tail <= since_reset < 2'd2;
      end else begin
        port_high <= '0;
      end
    end
  end

  // GROUP CONTROL
  // link_reset lasts 2 clocks of the group, or the prefetch queue is empty
  // in its one clock, which is the rule of the pop_due proof.
  logic [1:0] group_high = '0;
  logic       group_empty = 1'b0;

  always_ff @(posedge group_clock or negedge rst_n) begin
    if (!rst_n) begin
      group_high <= '0;
      group_empty <= 1'b0;
    end else if (link_reset) begin
      if (group_high != 2'd3) group_high <= group_high + 2'd1;
      if (group_high == 2'd0) group_empty <= prefetch_empty;
    end else begin
      group_high <= '0;
    end
  end

  assign trigger = rst_n && ((!link_rst && port_high != 3'd0 && port_high < 3'd7 && !port_tail) ||
                             (!link_reset && group_high == 2'd1 && !group_empty));

endmodule
