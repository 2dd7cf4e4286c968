// Period prefetch of one group: pops vectors and reads their periods for the tile.
module tg_period_prefetch #(
  parameter int CHANNELS = 8
) (
  input  logic                  tclk,
  input  logic                  reset_n,          // either reset as seen in tclk

  // FIFO head
  input  logic                  head_valid,
  input  logic [39:0]           head_word,
  output logic                  pop,

  // period macro
  input  logic                  own_slot,
  output logic [6:0]            request_set,
  input  logic [23:0]           period_word,      // capture register beside the macro

  // tile
  input  logic                  pf_taken,
  output logic                  pf_valid,
  output logic [6:0]            pf_set,
  output logic [4*CHANNELS-1:0] pf_control,
  output logic [23:0]           pf_period,
  output logic                  pf_end,

  output logic                  clamped,          // one clock per clamped period
  output logic                  idle              // nothing read, held or queued in the tile
);

  localparam int VECTOR_WIDTH = 7 + 4 * CHANNELS;
  localparam int ENTRY_WIDTH = VECTOR_WIDTH + 24;
  localparam logic [23:0] PERIOD_MIN = 24'h020000;

  // ISSUE
  // The count covers every vector from the FIFO to the tile's pop: in flight,
  // held here and queued in the tile. It may reach five, one more than the
  // tile's queue, because a read that waits for pf_taken and then for the
  // group's slot reaches the tile a clock too late at period 2.0.
  logic [2:0] count;
  logic       room;

  assign room = count != 3'd5 || pf_taken;
  assign pop = head_valid && !head_word[39] && own_slot && room;
  assign request_set = head_word[38:32];
  assign idle = count == 3'd0;

  always_ff @(posedge tclk or negedge reset_n) begin
    if (!reset_n) begin
      count <= '0;
    end else begin
      count <= count + 3'(pop) - 3'(pf_taken);
    end
  end

  // IN FLIGHT
  // Stage 2 lines up with the macro's capture register.
  logic [2:0]              flight_valid;
  logic [VECTOR_WIDTH-1:0] flight_vector [3];

  always_ff @(posedge tclk or negedge reset_n) begin
    if (!reset_n) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[1:0], pop};
    end
  end

  always_ff @(posedge tclk) begin
    flight_vector[0] <= {head_word[38:32], head_word[4*CHANNELS-1:0]};
    flight_vector[1] <= flight_vector[0];
    flight_vector[2] <= flight_vector[1];
  end

  // CLAMP
  logic                   arrival;
  logic                   too_small;
  logic [ENTRY_WIDTH-1:0] arrival_entry;

  assign arrival = flight_valid[2];
  assign too_small = period_word[23:17] == 7'd0;
  assign arrival_entry = {flight_vector[2], too_small ? PERIOD_MIN : period_word};

  // PUSH
  // A vector that finds the tile's queue full waits in the held register.
  // Both data registers load without looking at pf_taken, because the tile
  // reads pf_set, pf_control and pf_period only while pf_valid is high.
  logic [2:0]             queued;
  logic                   tile_room;
  logic                   push;
  logic                   held;
  logic [ENTRY_WIDTH-1:0] held_entry;

  assign tile_room = queued != 3'd4 || pf_taken;
  assign push = tile_room && (held || arrival);

  always_ff @(posedge tclk or negedge reset_n) begin
    if (!reset_n) begin
      queued <= '0;
      held <= 1'b0;
      pf_valid <= 1'b0;
      pf_set <= '0;
      pf_control <= '0;
      pf_period <= '0;
      clamped <= 1'b0;
    end else begin
      queued <= queued + 3'(push) - 3'(pf_taken);
      held <= (arrival && !tile_room) || (held && (arrival || !tile_room));
      pf_valid <= push;
      clamped <= arrival && too_small;
      if (held || arrival) begin
        {pf_set, pf_control, pf_period} <= held ? held_entry : arrival_entry;
      end
    end
  end

  always_ff @(posedge tclk) begin
    if (arrival) begin
      held_entry <= arrival_entry;
    end
  end

  // END OF STREAM
  // pf_end waits one clock behind the last push, so the tile never sees it
  // before that vector.
  always_ff @(posedge tclk or negedge reset_n) begin
    if (!reset_n) begin
      pf_end <= 1'b0;
    end else begin
      pf_end <= head_valid && head_word[39] && flight_valid == 3'd0 && !held && !pf_valid;
    end
  end

endmodule
