// Mode registers and clear commands of one group.
module tg_mode_registers (
  input  logic       clock,
  input  logic       rst_n,
  input  logic       cfg_valid,
  input  logic [1:0] cfg_op,
  input  logic [7:0] cfg_data,
  output logic [7:0] channel_enable,
  output logic [3:0] type_enable,
  output logic       clear_counters,
  output logic       clear_sticky
);

  localparam logic [1:0] OP_CHANNEL = 2'd0;
  localparam logic [1:0] OP_TYPE = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;

  // MODE WRITES
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable <= '1;
      type_enable <= '1;
    end else if (cfg_valid && cfg_op == OP_CHANNEL) begin
      channel_enable <= cfg_data;
    end else if (cfg_valid && cfg_op == OP_TYPE) begin
      type_enable <= cfg_data[3:0];
    end
  end

  // CLEAR COMMANDS
  assign clear_counters = cfg_valid && cfg_op == OP_CLEAR && cfg_data[0];
  assign clear_sticky = cfg_valid && cfg_op == OP_CLEAR && cfg_data[1];

endmodule
