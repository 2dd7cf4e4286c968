// Lockstep of the current top against release 1.4.1's top, in the bench's place of tg_top.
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

  // The revision word at 0x28 is the one port difference from release 1.4.1
  // in the status map (Interface of tg_top, Status registers).
  localparam logic [5:0]  REVISION_ADDRESS   = 6'h28;
  localparam logic [31:0] REVISION           = 32'h0105_0000;
  localparam logic [31:0] REFERENCE_REVISION = 32'h0104_0001;
  localparam logic [31:0] IDENTIFICATION     = {24'h544701, 8'(CHANNELS)};

  // RELEASE 1.4.1 OUTPUTS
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

  // INPUTS AND RESETS
  typedef struct packed {
    logic       test_mode;
    logic       tclk_rst_n;
    logic       lclk_rst_n;
    logic       tclk_reset_n;   // the current top's tclk reset, as its synchronizer gives it
    logic       status_req;
    logic [5:0] status_addr;
  } request_t;

  request_t request;

  assign request = {test_mode, tclk_rst_n, lclk_rst_n, u_current.tclk_reset_n, status_req, status_addr};

  // STATUS HANDSHAKE REGISTERS
  // Every register of the read handshake in both clocks. Both releases use
  // the same names.
  typedef struct packed {
    logic request_registered;
    logic request_first;
    logic request_synced;
    logic pending;
    logic acknowledge;
    logic acknowledge_first;
    logic acknowledge_synced;
    logic status_ack;           // the registered acknowledge, ahead of the port
  } handshake_t;

  handshake_t current_handshake;
  handshake_t reference_handshake;

  assign current_handshake = {u_current.u_status.request_registered, u_current.u_status.u_request_sync.first_stage,
                              u_current.u_status.request_synced, u_current.u_status.pending,
                              u_current.u_status.acknowledge, u_current.u_status.u_acknowledge_sync.first_stage,
                              u_current.u_status.acknowledge_synced, u_current.u_status.status_ack};
  assign reference_handshake = {u_reference.u_status.request_registered, u_reference.u_status.u_request_sync.first_stage,
                                u_reference.u_status.request_synced, u_reference.u_status.pending,
                                u_reference.u_status.acknowledge, u_reference.u_status.u_acknowledge_sync.first_stage,
                                u_reference.u_status.acknowledge_synced, u_reference.u_status.status_ack};

  // TILE STATUS WORDS
  logic                   current_tile_clock [4];
  logic                   current_tile_rst_n [4];
  logic [3:0]             current_select [4];
  logic [3:0]             reference_select [4];
  logic [32*CHANNELS-1:0] reference_counters [4];
  logic [31:0]            reference_group [4];
  logic [31:0]            current_word [4];
  logic [31:0]            reference_word [4];
  logic [31:0]            selected_word [4];

  assign current_tile_clock = '{u_current.u_tile0.clock, u_current.u_tile1.clock,
                                u_current.u_tile2.clock, u_current.u_tile3.clock};
  assign current_tile_rst_n = '{u_current.u_tile0.rst_n, u_current.u_tile1.rst_n,
                                u_current.u_tile2.rst_n, u_current.u_tile3.rst_n};
  assign current_select = '{u_current.u_tile0.status_sel_q, u_current.u_tile1.status_sel_q,
                            u_current.u_tile2.status_sel_q, u_current.u_tile3.status_sel_q};
  assign reference_select = '{u_reference.u_tile0.status_sel_q, u_reference.u_tile1.status_sel_q,
                              u_reference.u_tile2.status_sel_q, u_reference.u_tile3.status_sel_q};
  assign reference_counters = '{u_reference.u_tile0.channel_words, u_reference.u_tile1.channel_words,
                                u_reference.u_tile2.channel_words, u_reference.u_tile3.channel_words};
  assign reference_group = '{u_reference.u_tile0.group_word, u_reference.u_tile1.group_word,
                             u_reference.u_tile2.group_word, u_reference.u_tile3.group_word};
  assign current_word = '{u_current.u_tile0.status_word, u_current.u_tile1.status_word,
                          u_current.u_tile2.status_word, u_current.u_tile3.status_word};
  assign reference_word = '{u_reference.u_tile0.status_word, u_reference.u_tile1.status_word,
                            u_reference.u_tile2.status_word, u_reference.u_tile3.status_word};

  function automatic logic [31:0] select_word(logic [3:0] select, logic [32*CHANNELS-1:0] counters,
                                              logic [31:0] group);
    select_word = '0;
    if (select == 4'd8) select_word = group;
    for (int c = 0; c < CHANNELS; c++) begin
      if (select == 4'(c)) select_word = counters[32*c +: 32];
    end
  endfunction

  // Around a status read across a tclk reset the current top loads its
  // select registers at other clocks than release 1.4.1. A tile's word is
  // then judged as release 1.4.1's counters and group word under the current
  // tile's select, registered on the current tile's clock and reset.
  for (genvar g = 0; g < 4; g++) begin : g_selected
    always @(posedge current_tile_clock[g] or negedge current_tile_rst_n[g]) begin
      if (!current_tile_rst_n[g]) begin
        selected_word[g] <= '0;
      end else begin
        selected_word[g] <= select_word(current_select[g], reference_counters[g], reference_group[g]);
      end
    end
  end

  typedef struct packed {
    logic [3:0][31:0] current_word;
    logic [3:0][31:0] reference_word;
    logic [3:0][31:0] selected_word;
    logic [3:0][3:0]  current_select;
    logic [3:0][3:0]  reference_select;
  } tiles_t;

  tiles_t tiles;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      tiles.current_word[g] = current_word[g];
      tiles.reference_word[g] = reference_word[g];
      tiles.selected_word[g] = selected_word[g];
      tiles.current_select[g] = current_select[g];
      tiles.reference_select[g] = reference_select[g];
    end
  end

  // SAMPLING
  // Both tops are sampled with a #1step input skew, which takes the values
  // they held just ahead of the edge's time step. The bench changes inputs
  // and resets on falling edges, so a sample taken in that time step itself
  // could see one top before an update and the other after it.
  clocking tclk_edges @(edge tclk);
    default input #1step;
    input current, reference, request, current_handshake, reference_handshake, tiles;
  endclocking

  clocking lclk_edges @(edge lclk);
    default input #1step;
    input current, reference, request, current_handshake, reference_handshake, tiles;
  endclocking

  // COUNTS
  longint tclk_compares;
  longint lclk_compares;
  int     mismatches;
  int     revision_reads;
  longint ready_held [2];       // tclk and lclk edges at which a reset pin holds link_ready low against release 1.4.1
  longint ack_held [2];         // and at which lclk_rst_n holds status_ack low
  int     windows;              // status reads across a tclk reset
  longint window_edges [2];     // tclk and lclk edges inside them
  longint window_port_edges;    // of those, edges with status_ack or status_data apart from release 1.4.1
  longint window_tile_clocks;   // tclk clocks inside them with a tile's status word apart from release 1.4.1

  // STATUS READS
  // The word on status_data belongs to the read whose acknowledge loaded it,
  // and that read's address is the one on status_addr while status_req was
  // high. Both are taken from the samples, so a read is followed at the
  // same edges as the ports are compared.
  //
  // The lclk side enters an lclk reset through its two-stage synchronizer,
  // at the second rising lclk edge that samples the pin low, and
  // status_data is zero from that edge until the next read returns. Before
  // that edge a read cut by the reset can still load its word, but the pin
  // holds the status_ack port low (specification, Resets), so the word
  // is followed on the current top's registered acknowledge. In test mode
  // the pin acts at once.
  bit          read_open;
  bit          read_cut;
  bit          read_seen;
  bit          read_acknowledged;
  int          read_number;
  logic [5:0]  read_address;
  bit          ack_before;
  bit          loaded_before;
  bit          reference_ack_before;
  logic [31:0] data_before;
  bit          word_valid;
  logic [5:0]  word_address;
  int          reset_rises;
  bit          status_cleared;

  // A read that breaks the handshake leaves its word without a known
  // address, so it fails the run like a mismatch.
  function automatic void handshake_error(string clock, longint count, string text);
    mismatches++;
    if (mismatches <= MISMATCH_LIMIT) begin
      $display("LOCKSTEP HANDSHAKE at %s edge %0d (%.3f ns): %s", clock, count, $realtime, text);
    end
  endfunction

  // READ ACROSS A TCLK RESET
  // A read in progress while the tclk side is in reset, from the pin's fall
  // until its synchronizer releases, is answered by the current top's own
  // rule (Interface of tg_top, Where requests meet) and not by release
  // 1.4.1, which may answer it twice. The window stays open until both tops
  // rest and both have loaded status_data from one read that began with
  // both at rest and no tclk reset, or an lclk reset has cleared it in both.
  // Inside it the current top's status_ack and status_data are judged by
  // the handshake rules below and the status map's fixed words, and each
  // tile's status word under the current select.
  bit window;
  int window_first_read;    // the first read that can close the window
  bit window_cleared;       // an lclk reset has cleared status_data since the window opened
  int clean_read;           // the last read that began with both tops at rest and no tclk reset
  int current_load;         // the read whose acknowledge loaded status_data, or -1
  int reference_load;

  function automatic bit tclk_side_reset(request_t sample);
    return sample.tclk_rst_n !== 1'b1 || sample.tclk_reset_n !== 1'b1;
  endfunction

  function automatic bit selects_agree(tiles_t sample);
    return sample.current_select === sample.reference_select;
  endfunction

  // The handshake rules (Interface of tg_top, Status read) are judged on
  // the current top's ports at every edge: status_ack rises only while
  // status_req is high, once in each read, stays high until status_req
  // falls and is low whenever lclk_rst_n is low. status_data changes only
  // with the acknowledge or the lclk reset.
  function automatic void follow_reads(string clock, longint count, request_t sample, outputs_t reference_outputs,
                                       outputs_t current_outputs, handshake_t current_state,
                                       handshake_t reference_state);
    bit in_reset;
    bit rise;
    bit load;
    bit reference_rise;
    in_reset = sample.lclk_rst_n !== 1'b1;
    rise = current_outputs.status_ack === 1'b1 && ack_before !== 1'b1;
    load = current_state.status_ack === 1'b1 && loaded_before !== 1'b1;
    reference_rise = reference_outputs.status_ack === 1'b1 && reference_ack_before !== 1'b1;

    // reset pin
    if (in_reset) begin
      read_open = 0;
      read_cut = 1;
      if (reset_rises >= 2 || sample.test_mode === 1'b1) begin
        if (!status_cleared && window) window_cleared = 1;
        status_cleared = 1;
        word_valid = 0;
      end
      if (sample.lclk_rst_n === 1'b0 && current_outputs.status_ack !== 1'b0) begin
        handshake_error(clock, count, $sformatf("status_ack is %b while lclk_rst_n is low", current_outputs.status_ack));
      end
    end

    // request
    if (!in_reset && sample.status_req === 1'b1) begin
      if (!read_open) begin
        read_open = 1;
        read_cut = 0;
        read_seen = 1;
        read_acknowledged = 0;
        read_number++;
        read_address = sample.status_addr;
        if (!tclk_side_reset(sample) && current_state == '0 && reference_state == '0) clean_read = read_number;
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

    // return to the sequencer
    if (rise) begin
      if (!read_open) begin
        handshake_error(clock, count, "status_ack rises with status_req low");
      end else if (read_acknowledged) begin
        handshake_error(clock, count, $sformatf("status_ack rises twice in one read of 0x%02h", read_address));
      end else if (read_address == REVISION_ADDRESS) begin
        revision_reads++;
      end
      read_acknowledged = read_open;
    end else if (current_outputs.status_ack !== 1'b1 && ack_before === 1'b1 && read_open) begin
      handshake_error(clock, count, $sformatf("status_ack falls while status_req is still high in a read of 0x%02h",
                                             read_address));
    end

    // word loaded, also by a read cut by the lclk reset
    if (load) begin
      if (read_open || (read_cut && read_seen)) begin
        word_valid = 1;
        status_cleared = 0;
        word_address = read_address;
      end else begin
        word_valid = 0;
      end
      current_load = read_open ? read_number : -1;
      window_cleared = 0;
    end
    if (reference_rise) begin
      reference_load = read_open ? read_number : -1;
      window_cleared = 0;
    end

    if (current_outputs.status_data !== data_before && !load && !in_reset && sample.test_mode !== 1'b1) begin
      handshake_error(clock, count, $sformatf("status_data changes from %0h to %0h with no acknowledge",
                                             data_before, current_outputs.status_data));
    end

    ack_before = current_outputs.status_ack;
    loaded_before = current_state.status_ack;
    reference_ack_before = reference_outputs.status_ack;
    data_before = current_outputs.status_data;
  endfunction

  function automatic void follow_window(request_t sample, handshake_t current_state, handshake_t reference_state,
                                        tiles_t tile_sample);
    bit busy;
    bit rest;
    busy = sample.status_req === 1'b1 || current_state != '0 || reference_state != '0;
    if (tclk_side_reset(sample) && busy) begin
      if (!window) windows++;
      window = 1;
      window_first_read = read_number + 1;
      window_cleared = 0;
    end else if (window) begin
      rest = !busy && !tclk_side_reset(sample) && selects_agree(tile_sample);
      if (rest && (window_cleared
                   || (current_load == clean_read && reference_load == clean_read && clean_read >= window_first_read))) begin
        window = 0;
      end
    end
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
      report(clock, count, rising, $sformatf("%s is %0h in release 1.4.1 and %0h now", port, reference_value, current_value));
    end
  endfunction

  // Either reset pin takes link_ready low at once, where release 1.4.1
  // follows it only through the lclk synchronizers (specification, Resets).
  function automatic void compare_ready(string clock, longint count, logic rising, request_t sample,
                                        logic [3:0] reference_value, logic [3:0] current_value);
    logic [3:0] due;
    due = reference_value & {4{sample.tclk_rst_n && sample.lclk_rst_n}};
    if (current_value !== due) begin
      report(clock, count, rising,
             $sformatf("link_ready is %b in release 1.4.1 and %b now, where %b is due with tclk_rst_n %b and lclk_rst_n %b",
                       reference_value, current_value, due, sample.tclk_rst_n, sample.lclk_rst_n));
    end else if ((|(reference_value & ~due)) === 1'b1) begin
      ready_held[clock == "lclk"]++;
    end
  endfunction

  // The lclk reset pin takes status_ack low at once, where release 1.4.1
  // follows it only through the lclk synchronizer.
  function automatic void compare_acknowledge(string clock, longint count, logic rising, request_t sample,
                                              logic reference_value, logic current_value);
    logic due;
    due = reference_value && sample.lclk_rst_n;
    if (current_value !== due) begin
      report(clock, count, rising,
             $sformatf("status_ack is %b in release 1.4.1 and %b now, where %b is due with lclk_rst_n %b",
                       reference_value, current_value, due, sample.lclk_rst_n));
    end else if (reference_value === 1'b1 && due === 1'b0) begin
      ack_held[clock == "lclk"]++;
    end
  endfunction

  // The revision word differs, and each top must hold its own release's
  // word, until the lclk reset clears both. Inside a read across a tclk
  // reset only the current top's word is judged, and only where the status
  // map fixes it: the identification, the revision and the unused addresses.
  function automatic bit fixed_word(logic [5:0] address, output logic [31:0] value);
    value = '0;
    if (address == 6'h24) value = IDENTIFICATION;
    if (address == REVISION_ADDRESS) value = REVISION;
    return address == 6'h24 || address >= REVISION_ADDRESS;
  endfunction

  function automatic void compare_status_data(string clock, longint count, logic rising,
                                              logic [31:0] reference_value, logic [31:0] current_value);
    logic [31:0] fixed;
    if (status_cleared) begin
      if (current_value !== 32'h0 || (!window && reference_value !== 32'h0)) begin
        report(clock, count, rising,
               $sformatf("status_data is %0h in release 1.4.1 and %0h now, where the lclk reset has cleared it to 0",
                         reference_value, current_value));
      end
    end else if (word_valid && word_address == REVISION_ADDRESS) begin
      if (current_value !== REVISION || (!window && reference_value !== REFERENCE_REVISION)) begin
        report(clock, count, rising,
               $sformatf("status_data of a read of 0x%02h is %0h in release 1.4.1 and %0h now, where %0h and %0h are due",
                         REVISION_ADDRESS, reference_value, current_value, REFERENCE_REVISION, REVISION));
      end
    end else if (!window) begin
      compare_port("status_data", clock, count, rising, reference_value, current_value);
    end else if (word_valid && fixed_word(word_address, fixed) && current_value !== fixed) begin
      report(clock, count, rising,
             $sformatf("status_data of a read of 0x%02h across a tclk reset is %0h now, where %0h is due",
                       word_address, current_value, fixed));
    end
  endfunction

  // The tiles' status words change only at rising tclk edges, so they are
  // compared at the falling ones.
  function automatic void compare_tiles(longint count, tiles_t sample);
    bit apart;
    apart = 0;
    for (int g = 0; g < 4; g++) begin
      logic [31:0] due;
      string       kind;
      due = window ? sample.selected_word[g] : sample.reference_word[g];
      kind = window ? $sformatf("release 1.4.1's word under the current select %0d", sample.current_select[g])
                    : "release 1.4.1's word";
      if (sample.current_word[g] !== due) begin
        report("tclk", count, 1'b0,
               $sformatf("status_word of tile %0d is %0h in release 1.4.1 and %0h now, where %0h is due (%s)",
                         g, sample.reference_word[g], sample.current_word[g], due, kind));
      end
      if (sample.current_word[g] !== sample.reference_word[g]) apart = 1;
    end
    if (window && apart) window_tile_clocks++;
  endfunction

  function automatic void compare(string clock, longint count, logic rising, request_t sample,
                                  outputs_t reference_outputs, outputs_t current_outputs,
                                  handshake_t current_state, handshake_t reference_state, tiles_t tile_sample);
    follow_reads(clock, count, sample, reference_outputs, current_outputs, current_state, reference_state);
    follow_window(sample, current_state, reference_state, tile_sample);
    if (window) begin
      window_edges[clock == "lclk"]++;
      if (reference_outputs.status_ack !== current_outputs.status_ack
          || reference_outputs.status_data !== current_outputs.status_data) begin
        window_port_edges++;
      end
    end

    compare_ready(clock, count, rising, sample, reference_outputs.link_ready, current_outputs.link_ready);
    if (!window) begin
      compare_acknowledge(clock, count, rising, sample, reference_outputs.status_ack, current_outputs.status_ack);
    end
    compare_status_data(clock, count, rising, reference_outputs.status_data, current_outputs.status_data);
    compare_port("status_busy", clock, count, rising, reference_outputs.status_busy, current_outputs.status_busy);
    compare_port("status_alert", clock, count, rising, reference_outputs.status_alert, current_outputs.status_alert);
    compare_port("edge_valid", clock, count, rising, reference_outputs.edge_valid, current_outputs.edge_valid);
    compare_port("edge_fine", clock, count, rising, reference_outputs.edge_fine, current_outputs.edge_fine);
    compare_port("scan_out", clock, count, rising, reference_outputs.scan_out, current_outputs.scan_out);
    if (clock == "tclk" && !rising) compare_tiles(count, tile_sample);
    if (mismatches >= MISMATCH_LIMIT) begin
      $fatal(1, "LOCKSTEP FAIL: %0d mismatches by %s edge %0d", mismatches, clock, count);
    end
  endfunction

  initial begin
    clean_read = -1;
    current_load = -1;
    reference_load = -1;
  end

  always @(tclk_edges) begin
    compare("tclk", tclk_compares, tclk, tclk_edges.request, tclk_edges.reference, tclk_edges.current,
            tclk_edges.current_handshake, tclk_edges.reference_handshake, tclk_edges.tiles);
    tclk_compares++;
  end

  always @(lclk_edges) begin
    compare("lclk", lclk_compares, lclk, lclk_edges.request, lclk_edges.reference, lclk_edges.current,
            lclk_edges.current_handshake, lclk_edges.reference_handshake, lclk_edges.tiles);
    lclk_compares++;
    if (lclk) begin
      reset_rises = lclk_edges.request.lclk_rst_n !== 1'b1 ? reset_rises + 1 : 0;
    end
  end

  // VERDICT
  // The bench ends the run, so the counts and the verdict come last.
  final begin
    $display("lockstep: %0d reads of 0x%02h returned", revision_reads, REVISION_ADDRESS);
    $display("lockstep: %0d tclk and %0d lclk edges with link_ready held low by a reset pin", ready_held[0], ready_held[1]);
    $display("lockstep: %0d tclk and %0d lclk edges with status_ack held low by lclk_rst_n", ack_held[0], ack_held[1]);
    $display("lockstep: %0d status reads across a tclk reset over %0d tclk and %0d lclk edges, %0d edges with the status port apart, %0d clocks with a tile word apart",
             windows, window_edges[0], window_edges[1], window_port_edges, window_tile_clocks);
    if (window) $display("lockstep: the last status read across a tclk reset is still judged by its rules at the end");
    $display("lockstep: %0d comparisons at tclk edges, %0d at lclk edges, %0d mismatches",
             tclk_compares, lclk_compares, mismatches);
    if (mismatches != 0 || tclk_compares == 0 || lclk_compares == 0) begin
      $error("LOCKSTEP FAIL");
    end else begin
      $display("LOCKSTEP PASS");
    end
  end

endmodule
