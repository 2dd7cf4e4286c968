// Lockstep of the current top against release 1.2's top, in the bench's place of tg_top.
module tg_top
#(
  parameter int CHANNELS = 8
) (
  input  logic                      tclk,
  input  logic                      tclk_rst_n,
  input  logic                      lclk,
  input  logic                      lclk_rst_n,

  input  logic [3:0]                link_valid,
  output logic [3:0]                link_ready,
  input  logic [159:0]              link_data,
  input  logic                      sync_start,

  input  logic                      status_req,
  input  logic [5:0]                status_addr,
  output logic                      status_ack,
  output logic [31:0]               status_data,
  output logic [3:0]                status_busy,
  output logic                      status_alert,

  output logic [16*CHANNELS-1:0]    edge_valid,
  output logic [160*CHANNELS-1:0]   edge_fine,

  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [31:0]               scan_in,
  output logic [31:0]               scan_out
);

  localparam int MISMATCH_LIMIT = 20;

  // RELEASE 1.2 OUTPUTS
  logic [3:0]              reference_link_ready;
  logic                    reference_status_ack;
  logic [31:0]             reference_status_data;
  logic [3:0]              reference_status_busy;
  logic                    reference_status_alert;
  logic [16*CHANNELS-1:0]  reference_edge_valid;
  logic [160*CHANNELS-1:0] reference_edge_fine;
  logic [31:0]             reference_scan_out;

  // TOPS
  // Both connect by name, so a port that the current top adds or renames
  // stops the elaboration until this wrapper follows it.
  lockstep_current_tg_top #(
    .CHANNELS (CHANNELS)
  ) u_current (
    .*
  );

  old_tg_top #(
    .CHANNELS (CHANNELS)
  ) u_reference (
    .*,
    .link_ready   (reference_link_ready),
    .status_ack   (reference_status_ack),
    .status_data  (reference_status_data),
    .status_busy  (reference_status_busy),
    .status_alert (reference_status_alert),
    .edge_valid   (reference_edge_valid),
    .edge_fine    (reference_edge_fine),
    .scan_out     (reference_scan_out)
  );

  // OUTPUT PORTS OF BOTH TOPS
  typedef struct packed {
    logic [3:0]              link_ready;
    logic                    status_ack;
    logic [31:0]             status_data;
    logic [3:0]              status_busy;
    logic                    status_alert;
    logic [16*CHANNELS-1:0]  edge_valid;
    logic [160*CHANNELS-1:0] edge_fine;
    logic [31:0]             scan_out;
  } outputs_t;

  outputs_t current;
  outputs_t reference;

  assign current = {link_ready, status_ack, status_data, status_busy, status_alert, edge_valid, edge_fine, scan_out};
  assign reference = {reference_link_ready, reference_status_ack, reference_status_data, reference_status_busy,
                      reference_status_alert, reference_edge_valid, reference_edge_fine, reference_scan_out};

  // SAMPLING
  // Both tops are sampled with a #1step input skew, which takes the values
  // they held just ahead of the edge's time step. The bench changes inputs
  // and resets on falling edges, so a sample taken in that time step itself
  // could see one top before an update and the other after it.
  clocking tclk_edges @(edge tclk);
    default input #1step;
    input current, reference;
  endclocking

  clocking lclk_edges @(edge lclk);
    default input #1step;
    input current, reference;
  endclocking

  // COMPARE
  longint tclk_compares;
  longint lclk_compares;
  int     mismatches;

  function automatic void compare_port(string port, string clock, longint count, logic rising,
                                       logic [160*CHANNELS-1:0] reference_value, logic [160*CHANNELS-1:0] current_value);
    if (reference_value !== current_value) begin
      mismatches++;
      if (mismatches <= MISMATCH_LIMIT) begin
        $display("LOCKSTEP MISMATCH at %s edge %0d (%s, %.3f ns): %s is %0h in release 1.2 and %0h now",
                 clock, count, rising ? "rising" : "falling", $realtime, port, reference_value, current_value);
      end
    end
  endfunction

  function automatic void compare(string clock, longint count, logic rising, outputs_t reference_outputs,
                                  outputs_t current_outputs);
    compare_port("link_ready", clock, count, rising, reference_outputs.link_ready, current_outputs.link_ready);
    compare_port("status_ack", clock, count, rising, reference_outputs.status_ack, current_outputs.status_ack);
    compare_port("status_data", clock, count, rising, reference_outputs.status_data, current_outputs.status_data);
    compare_port("status_busy", clock, count, rising, reference_outputs.status_busy, current_outputs.status_busy);
    compare_port("status_alert", clock, count, rising, reference_outputs.status_alert, current_outputs.status_alert);
    compare_port("edge_valid", clock, count, rising, reference_outputs.edge_valid, current_outputs.edge_valid);
    compare_port("edge_fine", clock, count, rising, reference_outputs.edge_fine, current_outputs.edge_fine);
    compare_port("scan_out", clock, count, rising, reference_outputs.scan_out, current_outputs.scan_out);
    if (mismatches >= MISMATCH_LIMIT) begin
      $fatal(1, "LOCKSTEP FAIL: %0d mismatches by %s edge %0d", mismatches, clock, count);
    end
  endfunction

  always @(tclk_edges) begin
    compare("tclk", tclk_compares, tclk, tclk_edges.reference, tclk_edges.current);
    tclk_compares++;
  end

  always @(lclk_edges) begin
    compare("lclk", lclk_compares, lclk, lclk_edges.reference, lclk_edges.current);
    lclk_compares++;
  end

  // VERDICT
  // The bench ends the run, so the counts and the verdict come last.
  final begin
    $display("lockstep: %0d comparisons at tclk edges, %0d at lclk edges, %0d mismatches",
             tclk_compares, lclk_compares, mismatches);
    if (mismatches != 0 || tclk_compares == 0 || lclk_compares == 0) begin
      $error("LOCKSTEP FAIL");
    end else begin
      $display("LOCKSTEP PASS");
    end
  end

endmodule
