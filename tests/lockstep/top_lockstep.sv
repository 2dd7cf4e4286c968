// Lockstep of the current top against release 1.3's top, in the bench's place of tg_top.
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

  // The one port difference from release 1.3, where the address read zero
  // (Interface of tg_top, Status registers, revision word at 0x28).
  localparam logic [5:0]  REVISION_ADDRESS = 6'h28;
  localparam logic [31:0] REVISION         = 32'h0104_0000;

  // RELEASE 1.3 OUTPUTS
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

  // STATUS REQUEST INPUTS
  typedef struct packed {
    logic       lclk_rst_n;
    logic       status_req;
    logic [5:0] status_addr;
  } request_t;

  request_t request;

  assign request = {lclk_rst_n, status_req, status_addr};

  // SAMPLING
  // Both tops are sampled with a #1step input skew, which takes the values
  // they held just ahead of the edge's time step. The bench changes inputs
  // and resets on falling edges, so a sample taken in that time step itself
  // could see one top before an update and the other after it.
  clocking tclk_edges @(edge tclk);
    default input #1step;
    input current, reference, request;
  endclocking

  clocking lclk_edges @(edge lclk);
    default input #1step;
    input current, reference, request;
  endclocking

  // COUNTS
  longint tclk_compares;
  longint lclk_compares;
  int     mismatches;
  int     revision_reads;

  // STATUS READS
  // The word on status_data belongs to the read whose status_ack rise loaded
  // it, and that read's address is the one on status_addr while status_req
  // was high. Both are taken from the samples, so a read is followed at the
  // same edges as the ports are compared.
  //
  // The lclk side enters and leaves an lclk reset through its synchronizer,
  // some clocks after the pin. A read cut by the reset can therefore still
  // return with status_req already low, and the word is cleared at some
  // clock while the pin is low. It must be zero once the pin has risen.
  bit         read_open;
  bit         read_cut;
  bit         reset_before;
  logic [5:0] read_address;
  bit         read_seen;
  bit         ack_before;
  bit         word_valid;
  logic [5:0] word_address;

  // A read that breaks the handshake leaves its word without a known
  // address, so it fails the run like a mismatch.
  function automatic void handshake_error(string clock, longint count, string text);
    mismatches++;
    if (mismatches <= MISMATCH_LIMIT) begin
      $display("LOCKSTEP HANDSHAKE at %s edge %0d (%.3f ns): %s", clock, count, $realtime, text);
    end
  endfunction

  function automatic void follow_reads(string clock, longint count, request_t sample, logic acknowledge);
    bit in_reset;
    in_reset = sample.lclk_rst_n !== 1'b1;

    // reset pin
    if (in_reset) begin
      read_open = 0;
      read_cut = 1;
    end else if (reset_before) begin
      word_valid = 0;
    end
    reset_before = in_reset;

    // request
    if (!in_reset && sample.status_req === 1'b1) begin
      if (!read_open) begin
        read_open = 1;
        read_cut = 0;
        read_seen = 1;
        read_address = sample.status_addr;
        if ($isunknown(sample.status_addr)) begin
          handshake_error(clock, count, "status_req rises with status_addr unknown");
        end
      end else if (sample.status_addr !== read_address) begin
        handshake_error(clock, count, $sformatf("status_addr moves from 0x%02h to 0x%02h while status_req is high",
                                               read_address, sample.status_addr));
        read_address = sample.status_addr;
      end
    end else begin
      read_open = 0;
    end

    // return
    if (acknowledge === 1'b1 && ack_before !== 1'b1) begin
      if (read_open || (read_cut && read_seen)) begin
        word_valid = 1;
        word_address = read_address;
        if (read_address == REVISION_ADDRESS) revision_reads++;
      end else begin
        handshake_error(clock, count, "status_ack rises with status_req low and no lclk reset since the read");
        word_valid = 0;
      end
    end
    ack_before = acknowledge;
  endfunction

  // COMPARE
  function automatic void report(string clock, longint count, logic rising, string text);
    mismatches++;
    if (mismatches <= MISMATCH_LIMIT) begin
      $display("LOCKSTEP MISMATCH at %s edge %0d (%s, %.3f ns): %s",
               clock, count, rising ? "rising" : "falling", $realtime, text);
    end
  endfunction

  function automatic void compare_port(string port, string clock, longint count, logic rising,
                                       logic [160*CHANNELS-1:0] reference_value, logic [160*CHANNELS-1:0] current_value);
    if (reference_value !== current_value) begin
      report(clock, count, rising, $sformatf("%s is %0h in release 1.3 and %0h now", port, reference_value, current_value));
    end
  endfunction

  // While the word on status_data comes from a read of the revision
  // address, each top must hold its own release's word there, until both
  // clear it in an lclk reset.
  function automatic void compare_status_data(string clock, longint count, logic rising,
                                              logic [31:0] reference_value, logic [31:0] current_value);
    if (word_valid && read_cut && reference_value === 32'h0 && current_value === 32'h0) begin
      word_valid = 0;
    end
    if (!(word_valid && word_address == REVISION_ADDRESS)) begin
      compare_port("status_data", clock, count, rising, reference_value, current_value);
    end else if (reference_value !== 32'h0 || current_value !== REVISION) begin
      report(clock, count, rising,
             $sformatf("status_data of a read of 0x%02h is %0h in release 1.3 and %0h now, where 0 and %0h are due",
                       REVISION_ADDRESS, reference_value, current_value, REVISION));
    end
  endfunction

  function automatic void compare(string clock, longint count, logic rising, request_t sample,
                                  outputs_t reference_outputs, outputs_t current_outputs);
    follow_reads(clock, count, sample, current_outputs.status_ack);
    compare_port("link_ready", clock, count, rising, reference_outputs.link_ready, current_outputs.link_ready);
    compare_port("status_ack", clock, count, rising, reference_outputs.status_ack, current_outputs.status_ack);
    compare_status_data(clock, count, rising, reference_outputs.status_data, current_outputs.status_data);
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
    compare("tclk", tclk_compares, tclk, tclk_edges.request, tclk_edges.reference, tclk_edges.current);
    tclk_compares++;
  end

  always @(lclk_edges) begin
    compare("lclk", lclk_compares, lclk, lclk_edges.request, lclk_edges.reference, lclk_edges.current);
    lclk_compares++;
  end

  // VERDICT
  // The bench ends the run, so the counts and the verdict come last.
  final begin
    $display("lockstep: %0d reads of 0x%02h returned", revision_reads, REVISION_ADDRESS);
    $display("lockstep: %0d comparisons at tclk edges, %0d at lclk edges, %0d mismatches",
             tclk_compares, lclk_compares, mismatches);
    if (mismatches != 0 || tclk_compares == 0 || lclk_compares == 0) begin
      $error("LOCKSTEP FAIL");
    end else begin
      $display("LOCKSTEP PASS");
    end
  end

endmodule
