// Saturating collision and overflow counters of one channel.
module tg_channel_counters (
  input  logic        clock,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [2:0]  collision_events,
  input  logic [2:0]  overflow_events,
  output logic [15:0] collision_count,
  output logic [15:0] overflow_count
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

  // COUNTERS
  logic [16:0] collision_sum;
  logic [16:0] overflow_sum;

  assign collision_sum = {1'b0, collision_count} + {14'b0, collision_pending};
  assign overflow_sum = {1'b0, overflow_count} + {14'b0, overflow_pending};

  always_ff @(posedge clock or negedge rst_n) begin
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
