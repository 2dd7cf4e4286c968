// Sticky overflow bit of a group word, followed on a reference tile that has no such bit.
module lockstep_overflow_mirror #(
  parameter int CHANNELS = 8
) (
  input  logic                clock,          // the reference tile's gated clock
  input  logic                rst_n,
  input  logic [3:0]          select,         // the reference tile's registered status select
  input  logic                clear_sticky,
  input  logic [CHANNELS-1:0] adding,         // the channel's counter adds overflows at this edge
  output logic                overflow,
  output logic                group_word,     // the tile's status word holds the group word
  output logic                word_bit        // bit 13 due in that word
);

  // The bit sets at the edge at which a counter adds an overflow, saturated
  // or not, and a clear at the same edge leaves it set. The tile's status
  // word is the select register's copy of the group word, one edge later.
  always @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      group_word <= 1'b0;
      word_bit <= 1'b0;
    end else begin
      overflow <= (|adding) || (overflow && !clear_sticky);
      group_word <= select == 4'd8;
      word_bit <= overflow;
    end
  end

endmodule
