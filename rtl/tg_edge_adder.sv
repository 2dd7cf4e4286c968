// Four edge adders of one offset word, shared by an even and an odd channel.
module tg_edge_adder (
  input  logic        clock,
  input  logic [63:0] offset_word,      // offset of type e in bits 16e+15:16e
  input  logic [4:0]  base,             // start clock plus nine, modulo 32
  input  logic [16:0] fraction,         // start fraction plus the rounding half
  input  logic [3:0]  lane_enable,
  output logic [3:0]  sum_valid,
  output logic [19:0] sum_release,
  output logic [39:0] sum_fine,
  output logic [3:0]  sum_immediate,
  output logic [3:0]  wait_valid,
  output logic [19:0] wait_release,
  output logic [39:0] wait_fine,
  output logic [3:0]  wait_immediate
);

  // EDGE TIME
  logic [19:0] release_clock;
  logic [39:0] fine_code;
  logic [3:0]  immediate;

  for (genvar e = 0; e < 4; e++) begin : g_lane
    logic [20:0] edge_time;
    logic [4:0]  coarse;

    assign edge_time = {4'b0, fraction} + {1'b0, offset_word[16*e +: 16], 4'b0};
    assign coarse = edge_time[20:16];
    assign release_clock[5*e +: 5] = base + coarse;
    assign fine_code[10*e +: 10] = edge_time[15:6];
    assign immediate[e] = coarse == 5'd0;
  end

  // SUM AND WAIT REGISTERS
  // The wait register holds the even channel's sums for one more clock, so
  // both channels of the pair insert in the same clock.
  always_ff @(posedge clock) begin
    sum_valid <= lane_enable;
    sum_release <= release_clock;
    sum_fine <= fine_code;
    sum_immediate <= immediate;
    wait_valid <= sum_valid;
    wait_release <= sum_release;
    wait_fine <= sum_fine;
    wait_immediate <= sum_immediate;
  end

endmodule
