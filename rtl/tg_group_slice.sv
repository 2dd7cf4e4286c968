// The top's part of one channel group: link FIFO, prefetch, decoder and offset tables.
module tg_group_slice
  import tg_memtest_pkg::*;
#(
  parameter int CHANNELS = 8,
  parameter int GROUP = 0
) (
  // link
  input  logic                           lclk,
  input  logic                           write_stop,
  input  logic                           write_clear,
  input  logic                           link_valid,
  input  logic [39:0]                    link_data,
  output logic                           link_ready,

  // clock, resets and test
  input  logic                           tclk,
  input  logic                           tclk_reset_n,
  input  logic                           tclk_link_reset_n,
  input  logic                           tclk_any_reset_n,
  input  logic                           test_mode,

  // period macro
  input  logic                           slot,
  output logic                           period_request,
  output logic                           period_write,
  output logic [6:0]                     period_set,
  output logic [23:0]                    period_value,
  input  logic [23:0]                    period_word,

  // tile
  output logic                           pf_valid,
  output logic [6:0]                     pf_set,
  output logic [4*CHANNELS-1:0]          pf_control,
  output logic [23:0]                    pf_period,
  output logic                           pf_end,
  input  logic                           pf_taken,
  input  logic                           rd_valid,
  input  logic [6:0]                     rd_set,
  output logic [64*((CHANNELS+1)/2)-1:0] offset_data,
  output logic                           cfg_valid,
  output logic [1:0]                     cfg_op,
  output logic [7:0]                     cfg_data,
  input  logic [2:0]                     tile_state,
  output logic                           wake,
  output logic                           link_rst,

  input  logic                           burst_pending,
  input  logic                           status_pending,
  output logic [2:0]                     sticky,

  // memory test
  output logic                           memtest_request,
  output logic [3:0]                     memtest_mask,
  input  memtest_op_t                    memtest_op,       // stage register of the half row
  input  logic                           memtest_active,   // in step with memtest_op
  input  logic                           memtest_release,
  output logic [((CHANNELS+1)/2)-1:0]    memtest_fail
);

  localparam int PAIRS = (CHANNELS + 1) / 2;

  // OWN SLOT
  // A local copy of the slot phase keeps the shared counter off the pop path.
  logic own_slot;

  always_ff @(posedge tclk or negedge tclk_reset_n) begin
    if (!tclk_reset_n) begin
      own_slot <= !GROUP[0];
    end else begin
      own_slot <= slot != GROUP[0];
    end
  end

  // READ-SIDE RESET
  // The FIFO's read side and the prefetch enter and leave reset a clock
  // after the rest of tclk, from a register of the slice's own. The group
  // control sees an lclk reset through two registers, this slice's link_rst
  // and the tile's input register, so it then learns of the reset no later
  // than its FIFO head and end flag are cleared. The extra clock also lets
  // link_ready fall with the pins well before either side of the FIFO is in
  // reset.
  logic read_reset_q_n;
  logic read_reset_n;

  always_ff @(posedge tclk) begin
    read_reset_q_n <= tclk_any_reset_n;
  end

  assign read_reset_n = test_mode ? tclk_any_reset_n : read_reset_q_n;

  // LINK FIFO
  logic        head_valid;
  logic [39:0] head_word;
  logic        fifo_not_empty;
  logic        prefetch_pop;
  logic        decoder_pop;

  tg_link_fifo #(
    .WIDTH(40)
  ) u_fifo (
    .lclk         (lclk),
    .write_stop   (write_stop),
    .write_clear  (write_clear),
    .link_valid   (link_valid),
    .link_data    (link_data),
    .link_ready   (link_ready),
    .tclk         (tclk),
    .read_reset_n (read_reset_n),
    .pop          (prefetch_pop || decoder_pop),
    .head_valid   (head_valid),
    .head_word    (head_word),
    .not_empty    (fifo_not_empty)
  );

  // MEMORY TEST HOLD
  // From the clock after a MEMTEST packet is taken until its session ends,
  // neither the decoder nor the prefetch sees the FIFO head.
  logic decoder_request;
  logic [3:0] decoder_mask;
  logic test_hold;
  logic head_free;

  always_ff @(posedge tclk or negedge tclk_reset_n) begin
    if (!tclk_reset_n) begin
      test_hold <= 1'b0;
      memtest_request <= 1'b0;
    end else begin
      test_hold <= (test_hold || decoder_request) && !memtest_release;
      memtest_request <= decoder_request;
    end
  end

  always_ff @(posedge tclk) begin
    memtest_mask <= decoder_mask;
  end

  assign head_free = head_valid && !test_hold;

  // PERIOD PREFETCH
  logic [6:0] read_set;
  logic       clamped;
  logic       prefetch_idle;

  tg_period_prefetch #(
    .CHANNELS(CHANNELS)
  ) u_prefetch (
    .tclk        (tclk),
    .reset_n     (read_reset_n),
    .head_valid  (head_free),
    .head_word   (head_word),
    .pop         (prefetch_pop),
    .own_slot    (own_slot),
    .request_set (read_set),
    .period_word (period_word),
    .pf_taken    (pf_taken),
    .pf_valid    (pf_valid),
    .pf_set      (pf_set),
    .pf_control  (pf_control),
    .pf_period   (pf_period),
    .pf_end      (pf_end),
    .clamped     (clamped),
    .idle        (prefetch_idle)
  );

  // PACKET DECODER
  // The tile's state is registered once more here. The tile can only leave
  // IDLE for a vector that this slice pushed, which already holds the decoder.
  logic             tile_idle;
  logic             wake_ready;
  logic [PAIRS-1:0] offset_write;
  logic             offset_parity;
  logic [6:0]       write_set;
  logic [15:0]      offset_value;
  logic [3:0]       offset_lanes;

  tg_packet_decoder #(
    .CHANNELS (CHANNELS),
    .GROUP    (GROUP)
  ) u_decoder (
    .tclk          (tclk),
    .reset_n       (tclk_reset_n),
    .head_valid    (head_free),
    .head_word     (head_word),
    .pop           (decoder_pop),
    .tile_idle     (tile_idle),
    .prefetch_idle (prefetch_idle),
    .wake_ready    (wake_ready),
    .own_slot      (own_slot),
    .period_write  (period_write),
    .period_value  (period_value),
    .offset_write  (offset_write),
    .offset_parity (offset_parity),
    .write_set     (write_set),
    .offset_value  (offset_value),
    .offset_lanes  (offset_lanes),
    .cfg_valid     (cfg_valid),
    .cfg_op        (cfg_op),
    .cfg_data      (cfg_data),
    .memtest_request (decoder_request),
    .memtest_mask  (decoder_mask),
    .clamped       (clamped),
    .sticky        (sticky)
  );

  // PERIOD REQUEST
  // Reads and writes of this group only come in its own slot.
  assign period_request = prefetch_pop || period_write;
  assign period_set = period_write ? write_set : read_set;

  // OFFSET TABLES
  // The tile's read request waits one register here, so that the words come
  // to the tile's north edge from the capture registers in clock S+5.
  logic       read_valid;
  logic [6:0] read_set_q;

  always_ff @(posedge tclk or negedge tclk_reset_n) begin
    if (!tclk_reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= rd_valid;
    end
  end

  always_ff @(posedge tclk) begin
    read_set_q <= rd_set;
  end

  // MEMORY TEST OPERATION
  // The operation comes from the stage register of this half of the macro
  // row and stays clear unless the group is in the running session.
  memtest_op_t stage;

  assign stage = memtest_active ? memtest_op : memtest_op_t'('0);

  // The two macros of a channel stand mirrored, each pin level with the
  // same pin of the other, so they share one set of pattern registers and
  // their data and mask nets cross the channel straight.
  localparam int PORTS = (PAIRS + 1) / 2;

  logic [2:0] data_background [PORTS];
  logic       data_invert [PORTS];
  logic       mask_enable [PORTS];
  logic       mask_odd [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    tg_memtest_port u_port (
      .tclk            (tclk),
      .op              (stage),
      .data_background (data_background[p]),
      .data_invert     (data_invert[p]),
      .mask_enable     (mask_enable[p]),
      .mask_odd        (mask_odd[p])
    );
  end

  for (genvar m = 0; m < PAIRS; m++) begin : g_bank
    tg_offset_bank u_bank (
      .tclk         (tclk),
      .reset_n      (tclk_reset_n),
      .test_mode    (test_mode),
      .read_valid   (read_valid),
      .read_set     (read_set_q),
      .write_valid  (offset_write[m]),
      .write_parity (offset_parity),
      .write_set    (write_set),
      .write_value  (offset_value),
      .write_lanes  (offset_lanes),
      .offset_word  (offset_data[64*m +: 64]),
      .op           (stage),
      .data_background (data_background[m/2]),
      .data_invert  (data_invert[m/2]),
      .mask_enable  (mask_enable[m/2]),
      .mask_odd     (mask_odd[m/2]),
      .fail         (memtest_fail[m])
    );
  end

  // WAKE, LINK RESET AND TILE STATE
  // The tile registers wake before its clock gate, so the decoder waits until
  // wake has been high for three clocks before it sends a mode write.
  logic       wake_reason;
  logic [1:0] wake_age;

  // Words that wait behind a MEMTEST packet do not wake the tile, which has
  // nothing to do until the session ends.
  assign wake_reason = (fifo_not_empty && !test_hold) || !prefetch_idle || burst_pending || status_pending || !tclk_link_reset_n || link_rst;
  assign wake_ready = wake && (&wake_age);

  always_ff @(posedge tclk or negedge tclk_reset_n) begin
    if (!tclk_reset_n) begin
      wake <= 1'b1;
      wake_age <= '0;
      link_rst <= 1'b0;
      tile_idle <= 1'b0;
    end else begin
      wake <= wake_reason;
      tile_idle <= tile_state == 3'd0;
      wake_age <= {wake_age[0], wake};
      link_rst <= !tclk_link_reset_n;
    end
  end

endmodule
