package tg_probe;

  // GATED CLOCKS
  bit gate_rose[4];              // a tile's clock rose since the bench last looked

  // PERIOD MACROS
  typedef struct {
    int       macro_index;
    bit [7:0] address;
    bit       read;
    bit       write;
  } access_t;

  typedef struct {
    int        macro_index;
    bit [7:0]  address;
    bit [31:0] word;
  } preload_t;

  access_t  accesses[$];
  preload_t preloads[$];

  // The digit that follows prefix in an instance path. Flattened netlists
  // keep the generate and instance names inside their escaped names.
  function automatic int index_after(string path, string prefix);
    for (int i = 0; i + prefix.len() < path.len(); i++) begin
      if (path.substr(i, i + prefix.len() - 1) == prefix) return path.getc(i + prefix.len()) - "0";
    end
    return -1;
  endfunction

endpackage

module tg_gate_probe (
  input logic GCLK
);

  int tile;

  initial tile = tg_probe::index_after($sformatf("%m"), "u_tile");

  always @(posedge GCLK) begin
    tg_probe::gate_rose[tile] = 1'b1;
  end

endmodule

module tg_period_probe (
  input logic       A_CLK,
  input logic       A_BIST_EN,
  input logic       A_MEN,
  input logic       A_WEN,
  input logic       A_REN,
  input logic [7:0] A_ADDR
);

  int                macro_index;
  bit                access_due = 0;
  tg_probe::access_t access;

  initial macro_index = tg_probe::index_after($sformatf("%m"), "g_period[");

  // The pins are taken at the falling edge and the access is logged at the
  // rising edge that takes it, so that the design's updates at that edge
  // cannot reach the probe first. Memory test accesses are judged by the
  // macro probes.
  always @(negedge A_CLK) begin
    access_due = A_MEN === 1'b1 && A_BIST_EN !== 1'b1;
    access = '{macro_index, A_ADDR, A_REN === 1'b1, A_WEN === 1'b1};
  end

  always @(posedge A_CLK) begin
    if (access_due) tg_probe::accesses.push_back(access);
    access_due = 0;
  end

  // Preloads land on the falling edge, away from the macro's own sampling.
  // The kit's functional model keeps its array in i_SRAM_1P_behavioral_bm_bist.
  always @(negedge A_CLK) begin
    tg_probe::preload_t kept[$];
    foreach (tg_probe::preloads[i]) begin
      if (tg_probe::preloads[i].macro_index == macro_index) begin
        i_SRAM_1P_behavioral_bm_bist.memory[tg_probe::preloads[i].address] = tg_probe::preloads[i].word;
      end else begin
        kept.push_back(tg_probe::preloads[i]);
      end
    end
    tg_probe::preloads = kept;
  end

endmodule

bind sg13g2_slgcp_1 tg_gate_probe u_gate_probe (.GCLK(GCLK));

bind RM_IHPSG13_1P_256x32_c2_bm_bist tg_period_probe u_period_probe (
  .A_CLK     (A_CLK),
  .A_BIST_EN (A_BIST_EN),
  .A_MEN     (A_MEN),
  .A_WEN     (A_WEN),
  .A_REN     (A_REN),
  .A_ADDR    (A_ADDR)
);
