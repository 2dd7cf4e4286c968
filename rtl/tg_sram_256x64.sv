// Wrapper of the 256x64 single-port offset macro with its compact write bus.
module tg_sram_256x64 (
  input  logic        clock,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write_enable,
  input  logic        read_enable,
  input  logic [7:0]  address,
  input  logic [15:0] write_data,    // one Q4.12 offset, copied to every lane
  input  logic [3:0]  write_lanes,   // one bit per 16-bit lane
  output logic [63:0] read_data,

  // memory test
  input  logic        bist_enable,
  input  logic [63:0] bist_data,
  input  logic [63:0] bist_mask
);

  logic [63:0] lane_mask;

  // EXPANSION AT THE PINS
  assign lane_mask = {{16{write_lanes[3]}}, {16{write_lanes[2]}}, {16{write_lanes[1]}}, {16{write_lanes[0]}}};

  // MACRO
  // The BIST port shares the address with the functional port. Each port
  // takes the enables only while A_BIST_EN selects it, so that a memory test
  // access raises the BIST port's enables alone and a functional access the
  // functional port's alone: the Liberty charges an access at each port whose
  // enables are high. The BIST port's clock is the same net, because the
  // Liberty times A_DOUT from A_CLK alone.
  logic memory_enable;
  logic bist_port;

  assign memory_enable = enable & ~test_mode;
  assign bist_port = bist_enable & ~test_mode;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clock),
    .A_MEN       (memory_enable & ~bist_port),
    .A_WEN       (write_enable & ~bist_port),
    .A_REN       (read_enable & ~bist_port),
    .A_ADDR      (address),
    .A_DIN       ({4{write_data}}),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (lane_mask),
    .A_BIST_CLK  (clock),
    .A_BIST_EN   (bist_port),
    .A_BIST_MEN  (memory_enable & bist_port),
    .A_BIST_WEN  (write_enable & bist_port),
    .A_BIST_REN  (read_enable & bist_port),
    .A_BIST_ADDR (address),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   (bist_mask)
  );

endmodule
