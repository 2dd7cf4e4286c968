module tg_pulse_length #(
  parameter int    MINIMUM = 2,
  parameter string NAME = "link_reset",
  parameter string UNIT = "clocks",
  parameter string EXCUSE = "excused"
) (
  input logic   clock,
  input logic   rst_n,
  input logic   pulse,
  input logic   excused,             // sampled with the first clock of a pulse
  input int     tile,
  input longint clock_number
);

  int high_clocks;                   // successive samples of pulse high
  bit first_excused;

  // COUNT EACH PULSE
  // Sampled at the falling edge, where the registers that drive the pulse
  // have settled, so the count does not rest on the simulator's order of
  // processes at the rising edge.
  always @(negedge clock or negedge rst_n) begin
    if (!rst_n) begin
      high_clocks <= 0;
      first_excused <= 0;
    end else if (pulse === 1'b1) begin
      high_clocks <= high_clocks + 1;
      if (high_clocks == 0) first_excused <= excused === 1'b1;
    end else begin
      if (high_clocks > 0 && high_clocks < MINIMUM && first_excused)
        $display("LINK RESET tile %0d %s high for %0d %s, %s", tile, NAME, high_clocks, UNIT, EXCUSE);
      else if (high_clocks > 0)
        $display("LINK RESET tile %0d %s high for %0d %s", tile, NAME, high_clocks, UNIT);

      // RULE
      if (rst_n === 1'b1 && high_clocks > 0)
        assert (high_clocks >= MINIMUM || first_excused)
        else $error("MISMATCH at clock %0d: tile %0d %s high for %0d %s, at least %0d expected",
                    clock_number, tile, NAME, high_clocks, UNIT, MINIMUM);
      high_clocks <= 0;
    end
  end

endmodule

module tg_link_reset_rule (
  input logic tclk,
  input logic clock,
  input logic rst_n,
  input logic link_rst,
  input logic link_reset,
  input logic prefetch_empty
);

  int     tile;
  int     since_reset;               // tclk clocks since rst_n rose, up to 2
  longint clock_number = 0;

  initial tile = tg_probe::index_after($sformatf("%m"), "u_tile");

  always @(negedge tclk) clock_number <= clock_number + 1;

  always @(negedge tclk or negedge rst_n) begin
    if (!rst_n) begin
      since_reset <= 0;
    end else if (since_reset < 2) begin
      since_reset <= since_reset + 1;
    end
  end

  // TILE PORT
  // A reset pin held low for 8 tclk periods is sampled low at 8 successive
  // tclk edges, or at 7 when both of its ends meet an edge, and link_rst
  // repeats the synchronizer's output one clock later. A link reset that
  // overlapped a tclk reset shows only its tail, which rises at the first
  // tclk edge after rst_n and can last one clock, so it is not judged.
  tg_pulse_length #(
    .MINIMUM (7),
    .NAME    ("link_rst"),
    .UNIT    ("tclk clocks"),
    .EXCUSE  ("tail of a tclk reset")
  ) u_port (
    .clock        (tclk),
    .rst_n        (rst_n),
    .pulse        (link_rst),
    .excused      (since_reset < 2),
    .tile         (tile),
    .clock_number (clock_number)
  );

  // GROUP CONTROL
  // Sampled on the tile's gated clock, which is the group control's own. A
  // one-clock link_reset is allowed only with the prefetch queue empty,
  // because then no pop can be due.
  tg_pulse_length #(
    .MINIMUM (2),
    .NAME    ("group link_reset"),
    .UNIT    ("group clocks"),
    .EXCUSE  ("prefetch queue empty")
  ) u_group (
    .clock        (clock),
    .rst_n        (rst_n),
    .pulse        (link_reset),
    .excused      (prefetch_empty),
    .tile         (tile),
    .clock_number (clock_number)
  );

endmodule

bind tg_tile tg_link_reset_rule u_link_reset_rule (
  .tclk           (tclk),
  .clock          (clock),
  .rst_n          (rst_n),
  .link_rst       (link_rst),
  .link_reset     (link_rst_q),
  .prefetch_empty (prefetch_empty)
);

`ifdef TG_BENCH_SHORT_LINK_RESET
// ONE-CLOCK LINK RESET
// Forces tile 0's link_rst port high for one tclk clock while its group runs
// a burst, so that both rules above must fail.
module tg_short_link_reset;

  initial begin
    wait (tg_tb.dut.u_tile0.state === 3'd2);
    repeat (20) @(posedge tg_tb.tclk);
    #1.0;
    force tg_tb.dut.u_tile0.link_rst = 1'b1;
    $display("forced: tile 0 link_rst high for one clock at clock %0d", tg_tb.cycle);
    @(posedge tg_tb.tclk);
    #1.0;
    release tg_tb.dut.u_tile0.link_rst;
  end

endmodule

bind tg_tb tg_short_link_reset u_short_link_reset ();
`endif

`ifdef TG_BENCH_LATE_LINK_RELEASE
// LINK RESET OUTLASTING THE TCLK RESET
// Holds lclk_rst_n low for one tclk clock after tclk_rst_n rises at the
// start, which both pins' rules allow.
module tg_late_link_release;

  initial begin
    force tg_tb.lclk_rst_n = 1'b0;
    wait (tg_tb.tclk_rst_n === 1'b0);
    wait (tg_tb.tclk_rst_n === 1'b1);
    @(posedge tg_tb.tclk);
    #2.0;
    release tg_tb.lclk_rst_n;
    tg_tb.lclk_rst_n = 1'b1;
    $display("forced: lclk_rst_n released at clock %0d, one clock after tclk_rst_n", tg_tb.cycle);
  end

endmodule

bind tg_tb tg_late_link_release u_late_link_release ();
`endif
