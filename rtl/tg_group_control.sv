// Burst state machine, phase accumulator and clock counter of one group.
module tg_group_control (
  input  logic        clock,
  input  logic        rst_n,
  input  logic        link_reset,
  input  logic        burst_start,
  input  logic        prefetch_empty,
  input  logic        prefetch_end,      // config packet at the FIFO head, nothing in flight
  input  logic [23:0] head_period,
  input  logic        pipeline_idle,     // no pop in the last eight clocks
  input  logic        queues_idle,       // every queue and output register empty
  input  logic        clear_sticky,
  output logic [2:0]  state,
  output logic        busy,
  output logic [1:0]  sticky,            // link_reset, underrun
  output logic        pop,
  output logic        discard,
  output logic [20:0] vector_phase,      // phase of the next vector, start modulo 32
  output logic [4:0]  release_next       // next clock number, modulo 32
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ARMED = 3'd1;
  localparam logic [2:0] RUN = 3'd2;
  localparam logic [2:0] DRAIN = 3'd3;
  localparam logic [2:0] DISCARD = 3'd4;

  logic [2:0]  state_next;
  logic [23:0] phase;
  logic [7:0]  clock_next;
  logic        pop_due;
  logic        discard_pending;
  logic        start;
  logic        start_soon;
  logic        burst_end;
  logic        underrun;
  logic        drained;

  // START TESTS
  // The test one clock ahead of each start decides between a pop and the end
  // of the burst, and the pop itself then comes from a register.
  assign start = state == ARMED && burst_start && !link_reset;
  assign start_soon = state == RUN && clock_next == phase[23:16];
  assign burst_end = start_soon && prefetch_empty && !link_reset;
  assign underrun = burst_end && !prefetch_end;
  assign pop = start || (pop_due && !link_reset);
  assign discard = state == DISCARD && !prefetch_empty && !link_reset;
  assign drained = pipeline_idle && queues_idle;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      pop_due <= 1'b0;
    end else begin
      pop_due <= start_soon && !prefetch_empty && !link_reset;
    end
  end

  // The launch pipeline, the shared edge adders and the queues' free ranks
  // rely on starts at least two clocks apart, so the top clamps every period
  // to 2.0 or more before it reaches the prefetch queue.

  // STATE
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (!prefetch_empty && !link_reset) begin
          state_next = ARMED;
        end
      end
      ARMED: begin
        if (link_reset) begin
          state_next = DRAIN;
        end else if (burst_start) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (link_reset || burst_end) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drained) begin
          state_next = discard_pending && !link_reset ? DISCARD : IDLE;
        end
      end
      DISCARD: begin
        if (link_reset || (prefetch_empty && prefetch_end)) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
    end else begin
      state <= state_next;
      busy <= state_next == RUN || state_next == DRAIN || state_next == DISCARD;
    end
  end

  // An underrun leaves DRAIN for DISCARD, but an lclk reset has emptied the
  // FIFO, so it cancels the discard.
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      discard_pending <= 1'b0;
    end else if (link_reset) begin
      discard_pending <= 1'b0;
    end else if (underrun) begin
      discard_pending <= 1'b1;
    end else if (state == DRAIN && drained) begin
      discard_pending <= 1'b0;
    end
  end

  // STICKY BITS
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky[0] <= underrun || (sticky[0] && !clear_sticky);
      sticky[1] <= (link_reset && (state == ARMED || state == RUN)) || (sticky[1] && !clear_sticky);
    end
  end

  // PHASE ACCUMULATOR
  assign vector_phase = phase[20:0];

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (pop) begin
      phase <= phase + head_period;
    end else if (state == IDLE) begin
      phase <= '0;
    end
  end

  // CLOCK COUNTER
  // The counter holds the number of the next clock, counted from T0 = 0, so
  // both the start test and the queues' release precompute read it directly.
  assign release_next = clock_next[4:0];

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      clock_next <= 8'd1;
    end else if ((state == IDLE || state == ARMED) && !start) begin
      clock_next <= 8'd1;
    end else begin
      clock_next <= clock_next + 8'd1;
    end
  end

endmodule
