// Hardened tile that runs one channel group from its prefetch queue to its edge outputs.
module tg_tile #(
  parameter int CHANNELS = 8
) (
  input  logic                            tclk,
  input  logic                            rst_n,
  input  logic                            link_rst,
  input  logic                            wake,
  input  logic                            pf_valid,
  input  logic [6:0]                      pf_set,
  input  logic [4*CHANNELS-1:0]           pf_control,
  input  logic [23:0]                     pf_period,
  input  logic                            pf_end,
  output logic                            pf_taken,
  input  logic                            burst_start,
  output logic                            rd_valid,
  output logic [6:0]                      rd_set,
  input  logic [64*((CHANNELS+1)/2)-1:0]  offset_data,
  input  logic                            cfg_valid,
  input  logic [1:0]                      cfg_op,
  input  logic [7:0]                      cfg_data,
  input  logic [3:0]                      status_sel,
  output logic [31:0]                     status_word,
  output logic [2:0]                      state,
  output logic                            busy,
  output logic [1:0]                      sticky,
  output logic [4*CHANNELS-1:0]           edge_valid,
  output logic [40*CHANNELS-1:0]          edge_fine,
  input  logic                            test_mode,
  input  logic                            scan_en,
  input  logic [5:0]                      scan_in,
  output logic [5:0]                      scan_out
);

  localparam int PAIRS = (CHANNELS + 1) / 2;
  localparam int PREFETCH_WIDTH = 7 + 4 * CHANNELS + 24;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // CLOCK GATE
  // The wake register runs on the free clock, because the gated clock may be
  // stopped when the top raises wake.
  logic       clock;
  logic       wake_q;
  logic       clock_enable;
  logic       pf_valid_q;
  logic       prefetch_empty;
  logic [2:0] group_state;

  always_ff @(posedge tclk or negedge rst_n) begin
    if (!rst_n) begin
      wake_q <= 1'b0;
    end else begin
      wake_q <= wake;
    end
  end

  // A push in its input register keeps the clock running until it reaches the
  // queue, because wake may already have fallen. The gate is also open during
  // reset, so that simulators which start in reset still reset the gated
  // registers at a clock edge.
  assign clock_enable = !rst_n || wake_q || group_state != 3'd0 || !prefetch_empty || pf_valid_q;

  tg_clock_gate u_clock_gate (
    .clock       (tclk),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gated_clock (clock)
  );

  // INPUT REGISTERS
  logic                  link_rst_q;
  logic                  pf_end_q;
  logic                  burst_start_q;
  logic                  cfg_valid_q;
  logic [3:0]            status_sel_q;
  logic [6:0]            pf_set_q;
  logic [4*CHANNELS-1:0] pf_control_q;
  logic [23:0]           pf_period_q;
  logic [64*PAIRS-1:0]   offset_q;
  logic [1:0]            cfg_op_q;
  logic [7:0]            cfg_data_q;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      link_rst_q <= 1'b0;
      pf_valid_q <= 1'b0;
      pf_end_q <= 1'b0;
      burst_start_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      status_sel_q <= '0;
    end else begin
      link_rst_q <= link_rst;
      pf_valid_q <= pf_valid;
      pf_end_q <= pf_end;
      burst_start_q <= burst_start;
      cfg_valid_q <= cfg_valid;
      status_sel_q <= status_sel;
    end
  end

  always_ff @(posedge clock) begin
    pf_set_q <= pf_set;
    pf_control_q <= pf_control;
    pf_period_q <= pf_period;
    offset_q <= offset_data;
    cfg_op_q <= cfg_op;
    cfg_data_q <= cfg_data;
  end

  // MODE REGISTERS
  logic [7:0] channel_enable;
  logic [3:0] type_enable;
  logic       clear_counters;
  logic       clear_sticky;

  tg_mode_registers u_mode (
    .clock          (clock),
    .rst_n          (rst_n),
    .cfg_valid      (cfg_valid_q),
    .cfg_op         (cfg_op_q),
    .cfg_data       (cfg_data_q),
    .channel_enable (channel_enable),
    .type_enable    (type_enable),
    .clear_counters (clear_counters),
    .clear_sticky   (clear_sticky)
  );

  // PREFETCH QUEUE
  logic [PREFETCH_WIDTH-1:0] prefetch_head;
  logic [6:0]                head_set;
  logic [4*CHANNELS-1:0]     head_control;
  logic [23:0]               head_period;
  logic                      pop;
  logic                      discard;

  tg_prefetch_queue #(
    .WIDTH (PREFETCH_WIDTH)
  ) u_prefetch (
    .clock     (clock),
    .rst_n     (rst_n),
    .clear     (link_rst_q),
    .push      (pf_valid_q),
    .push_data ({pf_set_q, pf_control_q, pf_period_q}),
    .remove    (pop || discard),
    .head      (prefetch_head),
    .empty     (prefetch_empty)
  );

  assign {head_set, head_control, head_period} = prefetch_head;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      pf_taken <= 1'b0;
    end else begin
      pf_taken <= pop || discard;
    end
  end

  // GROUP CONTROL
  logic [20:0] vector_phase;
  logic [4:0]  release_next;
  logic        pipeline_idle;
  logic        queues_idle;

  tg_group_control u_control (
    .clock          (clock),
    .rst_n          (rst_n),
    .link_reset     (link_rst_q),
    .burst_start    (burst_start_q),
    .prefetch_empty (prefetch_empty),
    .prefetch_end   (pf_end_q),
    .head_period    (head_period),
    .pipeline_idle  (pipeline_idle),
    .queues_idle    (queues_idle),
    .clear_sticky   (clear_sticky),
    .state          (group_state),
    .busy           (busy),
    .sticky         (sticky),
    .pop            (pop),
    .discard        (discard),
    .vector_phase   (vector_phase),
    .release_next   (release_next)
  );

  assign state = group_state;

  // LAUNCH PIPELINE
  logic [4:0]         adder_base;
  logic [16:0]        adder_fraction;
  logic [4*PAIRS-1:0] adder_enable;
  logic               insert_early;
  logic               insert;

  tg_launch_pipeline #(
    .CHANNELS (CHANNELS)
  ) u_launch (
    .clock          (clock),
    .rst_n          (rst_n),
    .pop            (pop),
    .phase          (vector_phase),
    .head_set       (head_set),
    .head_control   (head_control),
    .channel_enable (channel_enable[CHANNELS-1:0]),
    .type_enable    (type_enable),
    .rd_valid       (rd_valid),
    .rd_set         (rd_set),
    .adder_base     (adder_base),
    .adder_fraction (adder_fraction),
    .adder_enable   (adder_enable),
    .insert_early   (insert_early),
    .insert         (insert),
    .pipeline_idle  (pipeline_idle)
  );

  // EDGE ADDERS
  // Each adder's sum register holds the even channel's edges in stage 7 and
  // the odd channel's in stage 8.
  logic [3:0]  sum_valid   [PAIRS];
  logic [19:0] sum_release [PAIRS];
  logic [39:0] sum_fine    [PAIRS];

  for (genvar m = 0; m < PAIRS; m++) begin : g_adder
    tg_edge_adder u_adder (
      .clock       (clock),
      .offset_word (offset_q[64*m +: 64]),
      .base        (adder_base),
      .fraction    (adder_fraction),
      .lane_enable (adder_enable[4*m +: 4]),
      .sum_valid   (sum_valid[m]),
      .sum_release (sum_release[m]),
      .sum_fine    (sum_fine[m])
    );
  end

  // CHANNELS
  // Queued edges live only while the clock counter runs, so the number of
  // this clock is the counter's next value less one.
  logic [CHANNELS-1:0]    occupied;
  logic [CHANNELS-1:0]    overflow_added;
  logic [32*CHANNELS-1:0] channel_words;
  logic [4:0]             release_now;

  assign release_now = release_next - 5'd1;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    localparam bit EVEN = c % 2 == 0;

    logic [2:0] collision_events;
    logic [2:0] overflow_events;
    logic [2:0] collision_count_in;
    logic [2:0] overflow_count_in;

    tg_event_queue #(
      .EARLY (EVEN)
    ) u_queue (
      .clock            (clock),
      .free_clock       (tclk),
      .clock_enable     (clock_enable),
      .rst_n            (rst_n),
      .test_mode        (test_mode),
      .insert           (EVEN ? insert_early : insert),
      .new_valid        (sum_valid[c/2]),
      .new_release      (sum_release[c/2]),
      .new_fine         (sum_fine[c/2]),
      .release_now      (release_now),
      .edge_valid       (edge_valid[4*c +: 4]),
      .edge_fine        (edge_fine[40*c +: 40]),
      .collision_events (collision_events),
      .overflow_events  (overflow_events),
      .occupied         (occupied[c])
    );

    // An even channel's events wait one clock, so that every channel counts
    // in the same clock.
    if (EVEN) begin : g_delay
      logic [2:0] collision_delayed;
      logic [2:0] overflow_delayed;

      always_ff @(posedge clock or negedge rst_n) begin
        if (!rst_n) begin
          collision_delayed <= '0;
          overflow_delayed <= '0;
        end else begin
          collision_delayed <= collision_events;
          overflow_delayed <= overflow_events;
        end
      end

      assign collision_count_in = collision_delayed;
      assign overflow_count_in = overflow_delayed;
    end else begin : g_direct
      assign collision_count_in = collision_events;
      assign overflow_count_in = overflow_events;
    end

    tg_channel_counters u_counters (
      .clock            (clock),
      .free_clock       (tclk),
      .clock_enable     (clock_enable),
      .rst_n            (rst_n),
      .test_mode        (test_mode),
      .clear            (clear_counters),
      .collision_events (collision_count_in),
      .overflow_events  (overflow_count_in),
      .collision_count  (channel_words[32*c+16 +: 16]),
      .overflow_count   (channel_words[32*c +: 16]),
      .overflow_added   (overflow_added[c])
    );
  end

  assign queues_idle = !(|occupied);

  // STICKY OVERFLOW BIT
  // Release 1.4.1 (metal revision 1): set at the edge at which any channel's
  // counter adds an overflow, also a saturated one; cleared by a CLEAR with
  // data bit 1, an overflow of the same clock winning; reset by rst_n alone,
  // as the group control's sticky bits. It reaches the group word alone,
  // since no tile pin carries it to the alert summary.
  logic overflow_sticky;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      overflow_sticky <= 1'b0;
    end else begin
      overflow_sticky <= (|overflow_added) || (overflow_sticky && !clear_sticky);
    end
  end

  // STATUS
  logic [31:0] group_word;

  assign group_word = {4'b0, type_enable, channel_enable, 2'b0, overflow_sticky, 3'b0, sticky, 3'b0, busy,
                       group_state == 3'd1, group_state};

  tg_status_select #(
    .CHANNELS (CHANNELS)
  ) u_status (
    .clock         (clock),
    .rst_n         (rst_n),
    .select        (status_sel_q),
    .channel_words (channel_words),
    .group_word    (group_word),
    .status_word   (status_word)
  );

endmodule
