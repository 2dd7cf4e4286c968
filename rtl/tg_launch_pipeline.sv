// Carries each popped vector from its start clock to the edge adders.
module tg_launch_pipeline #(
  parameter int CHANNELS = 8
) (
  input  logic                            clock,
  input  logic                            rst_n,
  input  logic                            pop,
  input  logic [20:0]                     phase,            // start clock modulo 32 and fraction
  input  logic [6:0]                      head_set,
  input  logic [4*CHANNELS-1:0]           head_control,
  input  logic [CHANNELS-1:0]             channel_enable,
  input  logic [3:0]                      type_enable,
  output logic                            rd_valid,
  output logic [6:0]                      rd_set,
  output logic [4:0]                      adder_base,
  output logic [16:0]                     adder_fraction,
  output logic [4*((CHANNELS+1)/2)-1:0]   adder_enable,
  output logic                            insert_early,
  output logic                            insert,
  output logic                            pipeline_idle
);

  localparam int PAIRS = (CHANNELS + 1) / 2;

  // STAGE VALID BITS
  // stage_valid[k] is high k clocks after a pop, and stage 8 is the insertion.
  // The even channels' queues write in stage 7.
  logic [8:1] stage_valid;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[7:1], pop};
    end
  end

  assign rd_valid = stage_valid[1];
  assign insert_early = stage_valid[7];
  assign insert = stage_valid[8];
  assign pipeline_idle = !(|stage_valid);

  // READ REQUEST
  always_ff @(posedge clock) begin
    rd_set <= head_set;
  end

  // VECTOR CONTEXT
  // Starts are at least two clocks apart, so each context register is loaded
  // once and holds for two clocks. The last one holds from S+6 to S+7, for the
  // even and then the odd channels.
  logic [4*CHANNELS-1:0] edge_enable;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_enable
    assign edge_enable[4*c +: 4] = head_control[4*c +: 4] & type_enable & {4{channel_enable[c]}};
  end

  logic [4:0]            launch_base;
  logic [16:0]           launch_fraction;
  logic [4*CHANNELS-1:0] launch_enable;
  logic [4:0]            middle_base;
  logic [16:0]           middle_fraction;
  logic [4*CHANNELS-1:0] middle_enable;
  logic [4:0]            late_base;
  logic [16:0]           late_fraction;
  logic [4*CHANNELS-1:0] late_enable;
  logic [4*PAIRS-1:0]    odd_enable;

  // Release clock base S+9, modulo 32 as the queues keep it, and the
  // rounding half of 2^-11 clock.
  always_ff @(posedge clock) begin
    if (pop) begin
      launch_base <= phase[20:16] + 5'd9;
      launch_fraction <= {1'b0, phase[15:0]} + 17'd32;
      launch_enable <= edge_enable;
    end
  end

  always_ff @(posedge clock) begin
    if (stage_valid[2]) begin
      middle_base <= launch_base;
      middle_fraction <= launch_fraction;
      middle_enable <= launch_enable;
    end
    if (stage_valid[4]) begin
      late_base <= middle_base;
      late_fraction <= middle_fraction;
      late_enable <= middle_enable;
    end
    if (stage_valid[5]) begin
      adder_base <= late_base;
      adder_fraction <= late_fraction;
    end
  end

  // The even adders run in stage 6 and still read the late enables, so
  // only the odd channels' enables are held for stage 7.
  for (genvar m = 0; m < PAIRS; m++) begin : g_odd
    if (2 * m + 1 < CHANNELS) begin : g_held
      always_ff @(posedge clock) begin
        if (stage_valid[5]) begin
          odd_enable[4*m +: 4] <= late_enable[4*(2*m+1) +: 4];
        end
      end
    end else begin : g_none
      assign odd_enable[4*m +: 4] = 4'b0;
    end
  end

  // ADDER LANE ENABLES
  for (genvar m = 0; m < PAIRS; m++) begin : g_pair
    if (2 * m + 1 < CHANNELS) begin : g_both
      assign adder_enable[4*m +: 4] = stage_valid[7] ? odd_enable[4*m +: 4] : late_enable[4*(2*m) +: 4];
    end else begin : g_even
      assign adder_enable[4*m +: 4] = stage_valid[7] ? 4'b0 : late_enable[4*(2*m) +: 4];
    end
  end

endmodule
