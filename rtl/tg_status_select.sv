// Registered status word of one group, chosen by the status select.
module tg_status_select #(
  parameter int CHANNELS = 8
) (
  input  logic                     clock,
  input  logic                     rst_n,
  input  logic [3:0]               select,
  input  logic [32*CHANNELS-1:0]   channel_words,   // collisions 31:16, overflows 15:0
  input  logic [31:0]              group_word,
  output logic [31:0]              status_word
);

  // SELECT
  logic [31:0] selected;

  always_comb begin
    selected = '0;
    if (select == 4'd8) begin
      selected = group_word;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (select == 4'(c)) begin
        selected = channel_words[32*c +: 32];
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      status_word <= '0;
    end else begin
      status_word <= selected;
    end
  end

endmodule
