// Four edge adders of one offset word, shared by an even and an odd channel.
module tg_edge_adder (
  input  logic        clock,
  input  logic [63:0] offset_word,      // offset of type e in bits 16e+15:16e
  input  logic [4:0]  base,             // start clock plus nine, modulo 32
  input  logic [16:0] fraction,         // start fraction plus the rounding half
  input  logic [3:0]  lane_enable,
  output logic [3:0]  sum_valid,
  output logic [19:0] sum_release,
  output logic [39:0] sum_fine
);

  // EDGE TIME
  logic [19:0] release_clock;
  logic [39:0] fine_code;

  for (genvar e = 0; e < 4; e++) begin : g_lane
    logic [20:0] edge_time;
    logic [4:0]  coarse;

    assign edge_time = {4'b0, fraction} + {1'b0, offset_word[16*e +: 16], 4'b0};
    assign coarse = edge_time[20:16];
    assign release_clock[5*e +: 5] = base + coarse;
    assign fine_code[10*e +: 10] = edge_time[15:6];
  end

  // SUM REGISTERS
  // The even channel's sums are held for one clock and the odd channel's in
  // the next, and each queue takes its own.
  always_ff @(posedge clock) begin
    sum_valid <= lane_enable;
    sum_release <= release_clock;
    sum_fine <= fine_code;
  end

endmodule
