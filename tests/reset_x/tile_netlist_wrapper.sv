// Stand-in for tg_tile that runs the tile's netlist, renamed tg_tile_netlist, inside the RTL top.
module tg_tile #(
  parameter int CHANNELS = 8
) (
  input  logic                            tclk,
  input  logic                            rst_n,
  input  logic                            link_rst,
  input  logic                            wake,
  input  logic                            pf_valid,
  input  logic [6:0]                      pf_set,
  input  logic [4*CHANNELS-1:0]           pf_control,
  input  logic [23:0]                     pf_period,
  input  logic                            pf_end,
  output logic                            pf_taken,
  input  logic                            burst_start,
  output logic                            rd_valid,
  output logic [6:0]                      rd_set,
  input  logic [64*((CHANNELS+1)/2)-1:0]  offset_data,
  input  logic                            cfg_valid,
  input  logic [1:0]                      cfg_op,
  input  logic [7:0]                      cfg_data,
  input  logic [3:0]                      status_sel,
  output logic [31:0]                     status_word,
  output logic [2:0]                      state,
  output logic                            busy,
  output logic [1:0]                      sticky,
  output logic [4*CHANNELS-1:0]           edge_valid,
  output logic [40*CHANNELS-1:0]          edge_fine,
  input  logic                            test_mode,
  input  logic                            scan_en,
  input  logic [5:0]                      scan_in,
  output logic [5:0]                      scan_out
);

  // The netlist is synthesized at the default width only.
  initial begin
    if (CHANNELS != 8) $fatal(1, "the tile netlist has CHANNELS = 8, not %0d", CHANNELS);
  end

  tg_tile_netlist u_netlist (.*);

endmodule
