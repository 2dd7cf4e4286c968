// Burst sync from lclk to a start pulse at every tile.
module tg_burst_sync #(
  parameter int TILES = 4
) (
  input  logic             lclk,
  input  logic             lclk_reset_n,
  input  logic             sync_start,

  input  logic             tclk,
  input  logic             tclk_reset_n,
  output logic [TILES-1:0] burst_start,
  output logic             pending
);

  // LCLK REGISTER
  logic sync_registered;

  always_ff @(posedge lclk or negedge lclk_reset_n) begin
    if (!lclk_reset_n) begin
      sync_registered <= 1'b0;
    end else begin
      sync_registered <= sync_start;
    end
  end

  // SHARED SYNCHRONIZER
  // Its first stage samples sync_registered at edge E1.
  logic sync_level;

  tg_sync #(
    .WIDTH(1)
  ) u_sync (
    .clock    (tclk),
    .reset_n  (tclk_reset_n),
    .data_in  (sync_registered),
    .data_out (sync_level)
  );

  // RISING EDGE AND DISTRIBUTION
  // sync_level rises at E1+1, the pulse holds in E1+2, the centre copy in
  // E1+3 and the tile copies in E1+4. Each tile registers burst_start at
  // E1+5, which is its first burst clock T0.
  logic sync_seen;
  logic sync_pulse;
  logic centre_pulse;

  always_ff @(posedge tclk or negedge tclk_reset_n) begin
    if (!tclk_reset_n) begin
      sync_seen <= 1'b0;
      sync_pulse <= 1'b0;
      centre_pulse <= 1'b0;
      burst_start <= '0;
    end else begin
      sync_seen <= sync_level;
      sync_pulse <= sync_level && !sync_seen;
      centre_pulse <= sync_pulse;
      burst_start <= {TILES{centre_pulse}};
    end
  end

  assign pending = sync_pulse || centre_pulse;

endmodule
