// Two-flop synchronizer for signals entering a clock domain.
module tg_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic             reset_n,   // tie high for a synchronizer without reset
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= '0;
      data_out <= '0;
    end else begin
      first_stage <= data_in;
      data_out <= first_stage;
    end
  end

endmodule
