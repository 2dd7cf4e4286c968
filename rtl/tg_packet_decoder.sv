// Config packet decoder of one group, with the top's sticky bits.
module tg_packet_decoder #(
  parameter int CHANNELS = 8,
  parameter int GROUP = 0
) (
  input  logic                         tclk,
  input  logic                         reset_n,          // tclk reset

  // FIFO head
  input  logic                         head_valid,
  input  logic [39:0]                  head_word,
  output logic                         pop,

  // conditions
  input  logic                         tile_idle,
  input  logic                         prefetch_idle,
  input  logic                         wake_ready,
  input  logic                         own_slot,

  // table writes, registered beside the macros
  output logic                         period_write,
  output logic [23:0]                  period_value,
  output logic [((CHANNELS+1)/2)-1:0]  offset_write,
  output logic                         offset_parity,
  output logic [6:0]                   write_set,
  output logic [15:0]                  offset_value,
  output logic [3:0]                   offset_lanes,

  // tile
  output logic                         cfg_valid,
  output logic [1:0]                   cfg_op,
  output logic [7:0]                   cfg_data,

  // memory test request
  output logic                         memtest_request,
  output logic [3:0]                   memtest_mask,

  input  logic                         clamped,
  output logic [2:0]                   sticky            // bad_opcode, period_rejected, period_clamped
);

  localparam int PAIRS = (CHANNELS + 1) / 2;
  localparam logic [2:0] OFFSET = 3'd1;
  localparam logic [2:0] PERIOD = 3'd2;
  localparam logic [2:0] MODE = 3'd3;
  localparam logic [2:0] CLEAR = 3'd4;
  localparam logic [2:0] MEMTEST = 3'd5;

  // PACKET FIELDS
  logic [2:0] opcode;
  logic [2:0] channel;
  logic       period_legal;

  assign opcode = head_word[38:36];
  assign channel = head_word[35:33];
  assign write_set = head_word[32:26];
  assign offset_value = head_word[15:0];
  assign offset_lanes = 4'b0001 << head_word[25:24];
  assign offset_parity = channel[0];
  assign period_value = head_word[23:0];
  assign period_legal = period_value[23:17] != 7'd0;
  assign memtest_mask = head_word[3:0];

  // EXECUTE
  // A packet runs only in IDLE with nothing prefetched, so no period read can
  // pass it. A period write also waits for the group's macro slot.
  logic ready;
  logic execute;

  assign ready = head_valid && head_word[39] && tile_idle && prefetch_idle && wake_ready;
  assign execute = ready && (opcode != PERIOD || !period_legal || own_slot);
  assign pop = execute;
  assign period_write = execute && opcode == PERIOD && period_legal;
  assign memtest_request = execute && opcode == MEMTEST && memtest_mask[GROUP];

  for (genvar m = 0; m < PAIRS; m++) begin : g_offset
    assign offset_write[m] = execute && opcode == OFFSET && 32'(channel) < CHANNELS && 32'(channel[2:1]) == m;
  end

  // MODE AND CLEAR
  always_ff @(posedge tclk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_valid <= 1'b0;
      cfg_op <= '0;
      cfg_data <= '0;
    end else begin
      cfg_valid <= execute && (opcode == MODE || opcode == CLEAR);
      if (execute) begin
        cfg_op <= opcode == CLEAR ? 2'd2 : {1'b0, head_word[24]};
        cfg_data <= head_word[7:0];
      end
    end
  end

  // STICKY BITS
  logic clear_sticky;

  assign clear_sticky = execute && opcode == CLEAR && head_word[1];

  always_ff @(posedge tclk or negedge reset_n) begin
    if (!reset_n) begin
      sticky <= '0;
    end else begin
      sticky[0] <= clamped || (sticky[0] && !clear_sticky);
      sticky[1] <= (execute && opcode == PERIOD && !period_legal) || (sticky[1] && !clear_sticky);
      sticky[2] <= (execute && opcode > CLEAR && !memtest_request) || (sticky[2] && !clear_sticky);
    end
  end

endmodule
