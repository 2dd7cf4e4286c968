// Saturating collision and overflow counters of one channel.
module tg_channel_counters (
  input  logic        clock,
  input  logic        free_clock,       // the tile's clock ahead of its gate
  input  logic        clock_enable,     // the enable of the tile's gate
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic [2:0]  collision_events,
  input  logic [2:0]  overflow_events,
  output logic [15:0] collision_count,
  output logic [15:0] overflow_count,
  output logic        overflow_added     // overflows are added to the counter at the next clock
);

  // EVENT REGISTERS
  // The events of an insertion are added one clock later to keep the 16-bit
  // add off the queue's allocation path.
  logic [2:0] collision_pending;
  logic [2:0] overflow_pending;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      collision_pending <= '0;
      overflow_pending <= '0;
    end else begin
      collision_pending <= collision_events;
      overflow_pending <= overflow_events;
    end
  end

  // The group's sticky overflow bit sets at the edge at which the counter
  // adds these events, also when the counter sits saturated.
  assign overflow_added = |overflow_pending;

  // COUNTER CLOCK GATE
  // The counters change only in a clock with pending events or a clear, so
  // they take the clock in those clocks alone. The gate stands beside the
  // tile's gate, on the free clock and with that gate's enable. It is also
  // open during reset, as the tile's gate is, so that simulators which start
  // in reset still reset the counters at a clock edge.
  logic count_enable;
  logic count_clock;

  assign count_enable = clock_enable && (!rst_n || clear || |collision_pending || |overflow_pending);

  tg_clock_gate u_count_gate (
    .clock       (free_clock),
    .enable      (count_enable),
    .test_enable (test_mode),
    .gated_clock (count_clock)
  );

  // COUNTERS
  logic [16:0] collision_sum;
  logic [16:0] overflow_sum;

  assign collision_sum = {1'b0, collision_count} + {14'b0, collision_pending};
  assign overflow_sum = {1'b0, overflow_count} + {14'b0, overflow_pending};

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      collision_count <= '0;
      overflow_count <= '0;
    end else if (clear) begin
      collision_count <= '0;
      overflow_count <= '0;
    end else begin
      collision_count <= collision_sum[16] ? 16'hFFFF : collision_sum[15:0];
      overflow_count <= overflow_sum[16] ? 16'hFFFF : overflow_sum[15:0];
    end
  end

endmodule
