// Lockstep of the current top against release 1.4's top, in the bench's place of tg_top.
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

  // The port differences from release 1.4 (Interface of tg_top, Status
  // registers): the revision word at 0x28, and bit 13 of the group words at
  // 0x20 to 0x23, which release 1.4 reads zero.
  localparam logic [5:0]  REVISION_ADDRESS   = 6'h28;
  localparam logic [31:0] REVISION           = 32'h0104_0001;
  localparam logic [31:0] REFERENCE_REVISION = 32'h0104_0000;
  localparam int          OVERFLOW_BIT       = 13;

  // RELEASE 1.4 OUTPUTS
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
    logic       test_mode;
    logic       lclk_rst_n;
    logic       status_req;
    logic [5:0] status_addr;
  } request_t;

  request_t request;

  assign request = {test_mode, lclk_rst_n, status_req, status_addr};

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
  int     overflow_reads;       // group words returned with bit 13 set
  longint overflow_clocks;      // tile clocks in which a tile's status word held the group word with bit 13 set

  // STICKY OVERFLOW BIT
  // Release 1.4 has no bit 13 in its group words, so the bit that the
  // current top must return is followed here on release 1.4's tiles: their
  // counters tell the edge at which an overflow is added, their mode
  // registers the sticky clear, and their select register the word on the
  // tile's status port. The names are those of the release, which never
  // change.
  logic [CHANNELS-1:0] adding [4];
  logic                reference_tile_clock [4];
  logic                reference_tile_rst_n [4];
  logic [3:0]          reference_select [4];
  logic                reference_clear [4];
  logic [31:0]         reference_word [4];
  logic [31:0]         current_word [4];
  logic                overflow [4];
  logic                group_word [4];
  logic                word_bit [4];
  logic                word_bit_due [4];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_adding
    assign adding[0][c] = |u_reference.u_tile0.g_channel[c].u_counters.overflow_pending;
    assign adding[1][c] = |u_reference.u_tile1.g_channel[c].u_counters.overflow_pending;
    assign adding[2][c] = |u_reference.u_tile2.g_channel[c].u_counters.overflow_pending;
    assign adding[3][c] = |u_reference.u_tile3.g_channel[c].u_counters.overflow_pending;
  end

  assign reference_tile_clock = '{u_reference.u_tile0.clock, u_reference.u_tile1.clock,
                                  u_reference.u_tile2.clock, u_reference.u_tile3.clock};
  assign reference_tile_rst_n = '{u_reference.u_tile0.rst_n, u_reference.u_tile1.rst_n,
                                  u_reference.u_tile2.rst_n, u_reference.u_tile3.rst_n};
  assign reference_select = '{u_reference.u_tile0.status_sel_q, u_reference.u_tile1.status_sel_q,
                              u_reference.u_tile2.status_sel_q, u_reference.u_tile3.status_sel_q};
  assign reference_clear = '{u_reference.u_tile0.clear_sticky, u_reference.u_tile1.clear_sticky,
                             u_reference.u_tile2.clear_sticky, u_reference.u_tile3.clear_sticky};
  assign reference_word = '{u_reference.u_tile0.status_word, u_reference.u_tile1.status_word,
                            u_reference.u_tile2.status_word, u_reference.u_tile3.status_word};
  assign current_word = '{u_current.u_tile0.status_word, u_current.u_tile1.status_word,
                          u_current.u_tile2.status_word, u_current.u_tile3.status_word};

  for (genvar g = 0; g < 4; g++) begin : g_mirror
    lockstep_overflow_mirror #(
      .CHANNELS (CHANNELS)
    ) u_mirror (
      .clock        (reference_tile_clock[g]),
      .rst_n        (reference_tile_rst_n[g]),
      .select       (reference_select[g]),
      .clear_sticky (reference_clear[g]),
      .adding       (adding[g]),
      .overflow     (overflow[g]),
      .group_word   (group_word[g]),
      .word_bit     (word_bit[g])
    );

    // bit 13 that the tile's status word must carry now
    assign word_bit_due[g] = group_word[g] ? word_bit[g] : reference_word[g][OVERFLOW_BIT];
  end

  // The tiles' status words are compared between the tclk edges, where
  // they are stable: every bit of release 1.4's word, but bit 13 of a group
  // word, which must be the followed bit, where release 1.4 holds zero.
  always @(negedge tclk) begin
    for (int g = 0; g < 4; g++) begin
      logic [31:0] expected;
      string       kind;
      expected = reference_word[g];
      expected[OVERFLOW_BIT] = word_bit_due[g];
      kind = "counter word";
      if (group_word[g] === 1'b1) kind = "group word";

      // The followed bit is unknown only until the first reset of the tile.
      if ($isunknown({group_word[g], word_bit[g]})) begin
        if (reference_tile_rst_n[g] === 1'b1) begin
          report("tclk", tclk_compares, 1'b0, $sformatf("bit 13 of tile %0d is unknown after its reset", g));
        end
      end else if (current_word[g] !== expected || (group_word[g] && reference_word[g][OVERFLOW_BIT] !== 1'b0)) begin
        report("tclk", tclk_compares, 1'b0,
               $sformatf("status_word of tile %0d is %0h in release 1.4 and %0h now, where %0h is due (%s)",
                         g, reference_word[g], current_word[g], expected, kind));
      end
      if (group_word[g] && word_bit[g]) overflow_clocks++;
    end
  end

  // The hold register's copy of bit 13, taken as release 1.4 takes its
  // snapshot, so that a returned group word can be judged.
  logic hold_bit;

  always @(posedge tclk) begin
    if (u_reference.u_status.snapshot_due) begin
      hold_bit <= word_bit_due[u_reference.u_status.address[1:0]];
    end
  end

  // STATUS READS
  // The word on status_data belongs to the read whose status_ack rise loaded
  // it, and that read's address is the one on status_addr while status_req
  // was high. Both are taken from the samples, so a read is followed at the
  // same edges as the ports are compared.
  //
  // The lclk side enters an lclk reset through its two-stage synchronizer,
  // at the second rising lclk edge that samples the pin low, and
  // status_data is zero from that edge until the next read returns. Before
  // that edge the word stays, and a read cut by the reset can still return
  // with status_req already low. In test mode the pin acts at once.
  bit         read_open;
  bit         read_cut;
  logic [5:0] read_address;
  bit         read_seen;
  bit         ack_before;
  bit         word_valid;
  logic [5:0] word_address;
  bit         word_overflow;
  int         reset_rises;
  bit         status_cleared;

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
      if (reset_rises >= 2 || sample.test_mode === 1'b1) begin
        status_cleared = 1;
        word_valid = 0;
      end
    end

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
        status_cleared = 0;
        word_address = read_address;
        word_overflow = hold_bit;
        if (read_address == REVISION_ADDRESS) revision_reads++;
        if (group_address(read_address) && hold_bit) overflow_reads++;
      end else begin
        handshake_error(clock, count, "status_ack rises with status_req low and no lclk reset since the read");
        word_valid = 0;
      end
    end
    ack_before = acknowledge;
  endfunction

  function automatic bit group_address(logic [5:0] address);
    return address >= 6'h20 && address <= 6'h23;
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
      report(clock, count, rising, $sformatf("%s is %0h in release 1.4 and %0h now", port, reference_value, current_value));
    end
  endfunction

  // The word of a read of the revision address or of a group word may
  // differ, and each top must then hold its own release's word, until the
  // lclk reset clears both.
  function automatic void compare_status_data(string clock, longint count, logic rising,
                                              logic [31:0] reference_value, logic [31:0] current_value);
    logic [31:0] due;
    if (status_cleared) begin
      if (reference_value !== 32'h0 || current_value !== 32'h0) begin
        report(clock, count, rising,
               $sformatf("status_data is %0h in release 1.4 and %0h now, where the lclk reset has cleared it to 0",
                         reference_value, current_value));
      end
    end else if (word_valid && word_address == REVISION_ADDRESS) begin
      if (reference_value !== REFERENCE_REVISION || current_value !== REVISION) begin
        report(clock, count, rising,
               $sformatf("status_data of a read of 0x%02h is %0h in release 1.4 and %0h now, where %0h and %0h are due",
                         REVISION_ADDRESS, reference_value, current_value, REFERENCE_REVISION, REVISION));
      end
    end else if (word_valid && group_address(word_address)) begin
      due = reference_value;
      due[OVERFLOW_BIT] = word_overflow;
      if (reference_value[OVERFLOW_BIT] !== 1'b0 || current_value !== due) begin
        report(clock, count, rising,
               $sformatf("status_data of a read of 0x%02h is %0h in release 1.4 and %0h now, where bit 13 is due %0d",
                         word_address, reference_value, current_value, word_overflow));
      end
    end else begin
      compare_port("status_data", clock, count, rising, reference_value, current_value);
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
    if (lclk) begin
      reset_rises = lclk_edges.request.lclk_rst_n !== 1'b1 ? reset_rises + 1 : 0;
    end
  end

  // VERDICT
  // The bench ends the run, so the counts and the verdict come last.
  final begin
    $display("lockstep: %0d reads of 0x%02h returned", revision_reads, REVISION_ADDRESS);
    $display("lockstep: %0d reads of 0x20 to 0x23 returned bit 13 set", overflow_reads);
    $display("lockstep: %0d tile clocks with bit 13 set in a group word", overflow_clocks);
    $display("lockstep: %0d comparisons at tclk edges, %0d at lclk edges, %0d mismatches",
             tclk_compares, lclk_compares, mismatches);
    if (mismatches != 0 || tclk_compares == 0 || lclk_compares == 0) begin
      $error("LOCKSTEP FAIL");
    end else begin
      $display("LOCKSTEP PASS");
    end
  end

endmodule
