// Top level of the dombra-TG edge timing generator.
module tg_top
  import tg_memtest_pkg::*;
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

  localparam int GROUPS = 4;
  localparam int PAIRS = (CHANNELS + 1) / 2;

  // RESET SYNCHRONIZERS
  // Each reset pin has its own chain into each domain.
  logic tclk_reset_n;
  logic tclk_link_reset_n;
  logic tclk_any_reset_n;
  logic lclk_reset_n;
  logic lclk_tclk_reset_n;
  logic tclk_any_reset_q_n;
  logic lclk_read_side_reset_n;
  logic write_stop;
  logic write_clear;

  tg_reset_sync u_tclk_reset (
    .clock       (tclk),
    .test_mode   (test_mode),
    .reset_in_n  (tclk_rst_n),
    .reset_out_n (tclk_reset_n)
  );

  tg_reset_sync u_tclk_link_reset (
    .clock       (tclk),
    .test_mode   (test_mode),
    .reset_in_n  (lclk_rst_n),
    .reset_out_n (tclk_link_reset_n)
  );

  tg_reset_sync u_lclk_reset (
    .clock       (lclk),
    .test_mode   (test_mode),
    .reset_in_n  (lclk_rst_n),
    .reset_out_n (lclk_reset_n)
  );

  tg_reset_sync u_lclk_tclk_reset (
    .clock       (lclk),
    .test_mode   (test_mode),
    .reset_in_n  (tclk_rst_n),
    .reset_out_n (lclk_tclk_reset_n)
  );

  // Both inputs change on tclk edges only, so the AND cannot pulse a release.
  assign tclk_any_reset_n = tclk_reset_n && tclk_link_reset_n;

  // The lclk side stops writing as soon as it sees either reset pin, but
  // clears its write pointers only once it sees the read side in reset, so
  // the read side can never sample a pointer that jumps.
  always_ff @(posedge tclk) begin
    tclk_any_reset_q_n <= tclk_any_reset_n;
  end

  tg_reset_sync u_lclk_read_side (
    .clock       (lclk),
    .test_mode   (test_mode),
    .reset_in_n  (tclk_any_reset_q_n),
    .reset_out_n (lclk_read_side_reset_n)
  );

  assign write_stop = !(lclk_reset_n && lclk_tclk_reset_n);
  assign write_clear = !lclk_read_side_reset_n;

  // READY PORTS
  // Either reset pin takes link_ready low at once, ahead of its synchronizers,
  // so that no lclk edge offers a transfer while a side of the FIFO is in
  // reset. A word that the FIFO still takes meanwhile is cleared with it.
  logic [3:0] fifo_ready;

  assign link_ready = fifo_ready & {4{tclk_rst_n && lclk_rst_n}};

  // SLOT COUNTER
  logic slot;

  always_ff @(posedge tclk or negedge tclk_reset_n) begin
    if (!tclk_reset_n) begin
      slot <= 1'b0;
    end else begin
      slot <= !slot;
    end
  end

  // BURST SYNC
  logic [GROUPS-1:0] burst_start;
  logic              burst_pending;

  tg_burst_sync #(
    .TILES(GROUPS)
  ) u_burst_sync (
    .lclk         (lclk),
    .lclk_reset_n (lclk_reset_n),
    .sync_start   (sync_start),
    .tclk         (tclk),
    .tclk_reset_n (tclk_reset_n),
    .burst_start  (burst_start),
    .pending      (burst_pending)
  );

  // GROUP SIGNALS
  logic                  period_request [GROUPS];
  logic                  period_write [GROUPS];
  logic [6:0]            period_set [GROUPS];
  logic [23:0]           period_value [GROUPS];
  logic [23:0]           period_word [GROUPS];

  logic                  pf_valid [GROUPS];
  logic [6:0]            pf_set [GROUPS];
  logic [4*CHANNELS-1:0] pf_control [GROUPS];
  logic [23:0]           pf_period [GROUPS];
  logic                  pf_end [GROUPS];
  logic                  pf_taken [GROUPS];
  logic                  rd_valid [GROUPS];
  logic [6:0]            rd_set [GROUPS];
  logic [64*PAIRS-1:0]   offset_data [GROUPS];
  logic                  cfg_valid [GROUPS];
  logic [1:0]            cfg_op [GROUPS];
  logic [7:0]            cfg_data [GROUPS];
  logic [3:0]            status_sel [GROUPS];
  logic [31:0]           status_word [GROUPS];
  logic [2:0]            tile_state [GROUPS];
  logic [GROUPS-1:0]     tile_busy;
  logic [1:0]            tile_sticky [GROUPS];
  logic [2:0]            top_sticky [GROUPS];
  logic                  wake [GROUPS];
  logic                  link_rst [GROUPS];
  logic                  status_pending;
  logic                  memtest_request [GROUPS];
  logic [3:0]            memtest_mask [GROUPS];
  logic [PAIRS-1:0]      memtest_fail [GROUPS];
  memtest_op_t           memtest_op;
  logic [GROUPS-1:0]     memtest_active;
  logic [GROUPS-1:0]     memtest_release;
  memtest_op_t           half_stage [2];           // memory test stage of each half row
  logic [GROUPS-1:0]     stage_active;

  // GROUPS
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    tg_group_slice #(
      .CHANNELS (CHANNELS),
      .GROUP    (g)
    ) u_slice (
      .lclk              (lclk),
      .write_stop        (write_stop),
      .write_clear       (write_clear),
      .link_valid        (link_valid[g]),
      .link_data         (link_data[40*g +: 40]),
      .link_ready        (fifo_ready[g]),
      .tclk              (tclk),
      .tclk_reset_n      (tclk_reset_n),
      .tclk_link_reset_n (tclk_link_reset_n),
      .tclk_any_reset_n  (tclk_any_reset_n),
      .test_mode         (test_mode),
      .slot              (slot),
      .period_request    (period_request[g]),
      .period_write      (period_write[g]),
      .period_set        (period_set[g]),
      .period_value      (period_value[g]),
      .period_word       (period_word[g]),
      .pf_valid          (pf_valid[g]),
      .pf_set            (pf_set[g]),
      .pf_control        (pf_control[g]),
      .pf_period         (pf_period[g]),
      .pf_end            (pf_end[g]),
      .pf_taken          (pf_taken[g]),
      .rd_valid          (rd_valid[g]),
      .rd_set            (rd_set[g]),
      .offset_data       (offset_data[g]),
      .cfg_valid         (cfg_valid[g]),
      .cfg_op            (cfg_op[g]),
      .cfg_data          (cfg_data[g]),
      .tile_state        (tile_state[g]),
      .wake              (wake[g]),
      .link_rst          (link_rst[g]),
      .burst_pending     (burst_pending),
      .status_pending    (status_pending),
      .sticky            (top_sticky[g]),
      .memtest_request   (memtest_request[g]),
      .memtest_mask      (memtest_mask[g]),
      .memtest_op        (half_stage[g/2]),
      .memtest_active    (stage_active[g]),
      .memtest_release   (memtest_release[g]),
      .memtest_fail      (memtest_fail[g])
    );
  end

  // MEMORY TEST CONTROLLER
  logic [GROUPS-1:0]   memtest_request_bits;
  logic                memtest_running;
  logic [GROUPS-1:0]   memtest_held;
  logic [GROUPS-1:0]   memtest_done;
  logic [3:0]          memtest_sessions [GROUPS];
  logic [GROUPS-1:0]   tested_offsets;
  logic [GROUPS/2-1:0] tested_periods;
  logic                memtest_cleared;

  for (genvar g = 0; g < GROUPS; g++) begin : g_request
    assign memtest_request_bits[g] = memtest_request[g];
  end

  tg_memtest_control #(
    .GROUPS(GROUPS)
  ) u_memtest (
    .tclk           (tclk),
    .reset_n        (tclk_reset_n),
    .link_reset_n   (tclk_link_reset_n),
    .test_mode      (test_mode),
    .request        (memtest_request_bits),
    .request_mask   (memtest_mask),
    .op             (memtest_op),
    .active         (memtest_active),
    .release_hold   (memtest_release),
    .running        (memtest_running),
    .held           (memtest_held),
    .done           (memtest_done),
    .sessions       (memtest_sessions),
    .tested_offsets (tested_offsets),
    .tested_periods (tested_periods),
    .cleared        (memtest_cleared)
  );

  // MEMORY TEST STAGES
  // One register in the broadcast for each half of the macro row, near its
  // macros: groups 0 and 1 and period macro 0 in the west, groups 2 and 3
  // and period macro 1 in the east. The session's groups are registered
  // with them, and each macro takes the operation only when its groups are
  // in the session; a period macro needs both of its groups, since it may
  // serve a running burst otherwise.
  logic [1:0]        period_active;
  logic [1:0]        period_fail;

  always_ff @(posedge tclk) begin
    half_stage[0] <= memtest_op;
    half_stage[1] <= memtest_op;
    stage_active <= memtest_active;
  end

  for (genvar k = 0; k < GROUPS / 2; k++) begin : g_period_active
    assign period_active[k] = stage_active[2*k] && stage_active[2*k+1];
  end

  // PERIOD MACROS
  // Macro k serves group 2k in even slots and group 2k+1 in odd slots.
  for (genvar k = 0; k < GROUPS / 2; k++) begin : g_period
    logic [23:0] word;
    memtest_op_t op;
    logic [2:0]  data_background;
    logic        data_invert;
    logic        mask_enable;
    logic        mask_odd;

    assign op = period_active[k] ? half_stage[k] : memtest_op_t'('0);

    tg_memtest_port u_port (
      .tclk            (tclk),
      .op              (op),
      .data_background (data_background),
      .data_invert     (data_invert),
      .mask_enable     (mask_enable),
      .mask_odd        (mask_odd)
    );

    tg_period_bank u_bank (
      .tclk           (tclk),
      .reset_n        (tclk_reset_n),
      .test_mode      (test_mode),
      .slot           (slot),
      .request_valid  ({period_request[2*k+1], period_request[2*k]}),
      .request_write  ({period_write[2*k+1], period_write[2*k]}),
      .request_set    ('{period_set[2*k], period_set[2*k+1]}),
      .request_period ('{period_value[2*k], period_value[2*k+1]}),
      .period_word    (word),
      .op             (op),
      .data_background (data_background),
      .data_invert    (data_invert),
      .mask_enable    (mask_enable),
      .mask_odd       (mask_odd),
      .fail           (period_fail[k])
    );

    assign period_word[2*k] = word;
    assign period_word[2*k+1] = word;
  end

  // STATUS
  // Macro bit 4g+m is offset macro m of group g, bits 16 and 17 the period
  // macros. A fail flag counts once its macro's last session has ended, or
  // once the running session has cleared it, since the flags have no reset.
  logic [31:0] memtest_state;
  logic [17:0] memtest_fail_bits;
  logic [17:0] memtest_tested_bits;

  assign memtest_state = {memtest_sessions[3], memtest_sessions[2], memtest_sessions[1], memtest_sessions[0],
                          4'd0, memtest_done, memtest_held, 3'd0, memtest_running};

  always_comb begin
    memtest_fail_bits = '0;
    memtest_tested_bits = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int m = 0; m < PAIRS; m++) begin
        memtest_fail_bits[4*g+m] = memtest_fail[g][m] && (tested_offsets[g] || (memtest_cleared && memtest_active[g]));
        memtest_tested_bits[4*g+m] = tested_offsets[g];
      end
    end
    for (int k = 0; k < GROUPS / 2; k++) begin
      memtest_fail_bits[16+k] = period_fail[k] && (tested_periods[k] || (memtest_cleared && memtest_active[2*k] && memtest_active[2*k+1]));
    end
    memtest_tested_bits[17:16] = tested_periods;
  end

  // REVISION
  // The base-layer revision and the metal revision (interface, 0x28).
  logic [31:0] revision;

  tg_revision u_revision (
    .revision (revision)
  );

  // The lclk reset pin takes status_ack low at once, ahead of its
  // synchronizer, so that no acknowledge reaches the sequencer while the lclk
  // side is in reset.
  logic status_ack_registered;

  assign status_ack = status_ack_registered && lclk_rst_n;

  tg_status_read #(
    .CHANNELS (CHANNELS),
    .TILES    (GROUPS)
  ) u_status (
    .lclk             (lclk),
    .lclk_reset_n     (lclk_reset_n),
    .status_req       (status_req),
    .status_addr      (status_addr),
    .status_ack       (status_ack_registered),
    .status_data      (status_data),
    .status_busy      (status_busy),
    .status_alert     (status_alert),
    .tclk             (tclk),
    .tclk_reset_n     (tclk_reset_n),
    .tclk_link_reset_n (tclk_link_reset_n),
    .tclk_any_reset_n (tclk_any_reset_n),
    .status_sel       (status_sel),
    .status_word      (status_word),
    .tile_state       (tile_state),
    .tile_busy        (tile_busy),
    .tile_sticky      (tile_sticky),
    .top_sticky       (top_sticky),
    .pending          (status_pending),
    .memtest_state    (memtest_state),
    .memtest_fail     (memtest_fail_bits),
    .memtest_tested   (memtest_tested_bits),
    .revision         (revision)
  );

  // TILES
  // A hardened tile takes no parameter override, so its own default of
  // CHANNELS must equal the top's.
  tg_tile u_tile0 (
    .tclk        (tclk),
    .rst_n       (tclk_reset_n),
    .link_rst    (link_rst[0]),
    .wake        (wake[0]),
    .pf_valid    (pf_valid[0]),
    .pf_set      (pf_set[0]),
    .pf_control  (pf_control[0]),
    .pf_period   (pf_period[0]),
    .pf_end      (pf_end[0]),
    .pf_taken    (pf_taken[0]),
    .burst_start (burst_start[0]),
    .rd_valid    (rd_valid[0]),
    .rd_set      (rd_set[0]),
    .offset_data (offset_data[0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_op      (cfg_op[0]),
    .cfg_data    (cfg_data[0]),
    .status_sel  (status_sel[0]),
    .status_word (status_word[0]),
    .state       (tile_state[0]),
    .busy        (tile_busy[0]),
    .sticky      (tile_sticky[0]),
    .edge_valid  (edge_valid[4*CHANNELS*0 +: 4*CHANNELS]),
    .edge_fine   (edge_fine[40*CHANNELS*0 +: 40*CHANNELS]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[6*0 +: 6]),
    .scan_out    (scan_out[6*0 +: 6])
  );

  tg_tile u_tile1 (
    .tclk        (tclk),
    .rst_n       (tclk_reset_n),
    .link_rst    (link_rst[1]),
    .wake        (wake[1]),
    .pf_valid    (pf_valid[1]),
    .pf_set      (pf_set[1]),
    .pf_control  (pf_control[1]),
    .pf_period   (pf_period[1]),
    .pf_end      (pf_end[1]),
    .pf_taken    (pf_taken[1]),
    .burst_start (burst_start[1]),
    .rd_valid    (rd_valid[1]),
    .rd_set      (rd_set[1]),
    .offset_data (offset_data[1]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_op      (cfg_op[1]),
    .cfg_data    (cfg_data[1]),
    .status_sel  (status_sel[1]),
    .status_word (status_word[1]),
    .state       (tile_state[1]),
    .busy        (tile_busy[1]),
    .sticky      (tile_sticky[1]),
    .edge_valid  (edge_valid[4*CHANNELS*1 +: 4*CHANNELS]),
    .edge_fine   (edge_fine[40*CHANNELS*1 +: 40*CHANNELS]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[6*1 +: 6]),
    .scan_out    (scan_out[6*1 +: 6])
  );

  tg_tile u_tile2 (
    .tclk        (tclk),
    .rst_n       (tclk_reset_n),
    .link_rst    (link_rst[2]),
    .wake        (wake[2]),
    .pf_valid    (pf_valid[2]),
    .pf_set      (pf_set[2]),
    .pf_control  (pf_control[2]),
    .pf_period   (pf_period[2]),
    .pf_end      (pf_end[2]),
    .pf_taken    (pf_taken[2]),
    .burst_start (burst_start[2]),
    .rd_valid    (rd_valid[2]),
    .rd_set      (rd_set[2]),
    .offset_data (offset_data[2]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_op      (cfg_op[2]),
    .cfg_data    (cfg_data[2]),
    .status_sel  (status_sel[2]),
    .status_word (status_word[2]),
    .state       (tile_state[2]),
    .busy        (tile_busy[2]),
    .sticky      (tile_sticky[2]),
    .edge_valid  (edge_valid[4*CHANNELS*2 +: 4*CHANNELS]),
    .edge_fine   (edge_fine[40*CHANNELS*2 +: 40*CHANNELS]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[6*2 +: 6]),
    .scan_out    (scan_out[6*2 +: 6])
  );

  tg_tile u_tile3 (
    .tclk        (tclk),
    .rst_n       (tclk_reset_n),
    .link_rst    (link_rst[3]),
    .wake        (wake[3]),
    .pf_valid    (pf_valid[3]),
    .pf_set      (pf_set[3]),
    .pf_control  (pf_control[3]),
    .pf_period   (pf_period[3]),
    .pf_end      (pf_end[3]),
    .pf_taken    (pf_taken[3]),
    .burst_start (burst_start[3]),
    .rd_valid    (rd_valid[3]),
    .rd_set      (rd_set[3]),
    .offset_data (offset_data[3]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_op      (cfg_op[3]),
    .cfg_data    (cfg_data[3]),
    .status_sel  (status_sel[3]),
    .status_word (status_word[3]),
    .state       (tile_state[3]),
    .busy        (tile_busy[3]),
    .sticky      (tile_sticky[3]),
    .edge_valid  (edge_valid[4*CHANNELS*3 +: 4*CHANNELS]),
    .edge_fine   (edge_fine[40*CHANNELS*3 +: 40*CHANNELS]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[6*3 +: 6]),
    .scan_out    (scan_out[6*3 +: 6])
  );

  // TOP SCAN CHAINS
  // Chains 24 to 31 are stitched after placement.
  assign scan_out[31:24] = '0;

endmodule
