// Status read handshake, status map and the status summary outputs.
module tg_status_read #(
  parameter int CHANNELS = 8,
  parameter int TILES = 4
) (
  // lclk side
  input  logic             lclk,
  input  logic             lclk_reset_n,
  input  logic             status_req,
  input  logic [5:0]       status_addr,
  output logic             status_ack,
  output logic [31:0]      status_data,
  output logic [TILES-1:0] status_busy,
  output logic             status_alert,

  // tclk side
  input  logic             tclk,
  input  logic             tclk_reset_n,
  input  logic             tclk_link_reset_n,  // lclk reset as seen in tclk
  input  logic             tclk_any_reset_n,   // either reset as seen in tclk
  output logic [3:0]       status_sel [TILES],
  input  logic [31:0]      status_word [TILES],
  input  logic [2:0]       tile_state [TILES],
  input  logic [TILES-1:0] tile_busy,
  input  logic [1:0]       tile_sticky [TILES],
  input  logic [2:0]       top_sticky [TILES],
  output logic             pending,
  // memory test
  input  logic [31:0]      memtest_state,
  input  logic [17:0]      memtest_fail,
  input  logic [17:0]      memtest_tested,
  // revision register, from cells of the base layers and their metal
  input  logic [31:0]      revision
);

  localparam logic [31:0] IDENTIFICATION = {24'h544701, 8'(CHANNELS)};

  // LCLK REQUEST
  logic       request_registered;
  logic [5:0] address_registered;

  always_ff @(posedge lclk or negedge lclk_reset_n) begin
    if (!lclk_reset_n) begin
      request_registered <= 1'b0;
    end else begin
      request_registered <= status_req;
    end
  end

  // The address is stable while the request is high, long before tclk reads it.
  always_ff @(posedge lclk) begin
    address_registered <= status_addr;
  end

  // TCLK HANDSHAKE
  logic       request_synced;
  logic       acknowledge;
  logic       start;
  logic       snapshot_due;
  logic [2:0] wait_count;
  logic [5:0] address;

  // The request's synchronizer and the acknowledge keep their state through
  // a tclk reset alone, so that a read answered before the reset is never
  // answered twice. The read in progress restarts after the reset.
  tg_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clock    (tclk),
    .reset_n  (tclk_link_reset_n),
    .data_in  (request_registered),
    .data_out (request_synced)
  );

  assign start = request_synced && !pending && !acknowledge;
  assign snapshot_due = pending && wait_count == 3'd7;

  // The wait covers the tiles' wake-up, the select register and the status
  // word register inside each tile.
  always_ff @(posedge tclk or negedge tclk_any_reset_n) begin
    if (!tclk_any_reset_n) begin
      pending <= 1'b0;
      wait_count <= '0;
    end else begin
      if (start) begin
        pending <= 1'b1;
      end else if (snapshot_due) begin
        pending <= 1'b0;
      end
      wait_count <= pending ? wait_count + 3'd1 : 3'd0;
    end
  end

  always_ff @(posedge tclk or negedge tclk_link_reset_n) begin
    if (!tclk_link_reset_n) begin
      acknowledge <= 1'b0;
    end else begin
      if (snapshot_due) begin
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge tclk) begin
    if (start) begin
      address <= address_registered;
    end
  end

  for (genvar g = 0; g < TILES; g++) begin : g_select
    always_ff @(posedge tclk or negedge tclk_any_reset_n) begin
      if (!tclk_any_reset_n) begin
        status_sel[g] <= '0;
      end else if (start) begin
        status_sel[g] <= address_registered[5] ? 4'd8 : {1'b0, address_registered[2:0]};
      end
    end
  end

  // STATUS MAP
  logic [31:0] snapshot;
  logic [1:0]  counter_group;
  logic [1:0]  status_group;

  assign counter_group = address[4:3];
  assign status_group = address[1:0];

  always_comb begin
    snapshot = '0;
    if (!address[5]) begin
      if (32'(address[2:0]) < CHANNELS) begin
        snapshot = status_word[counter_group];
      end
    end else if (address[4:2] == 3'd0) begin
      snapshot[2:0] = tile_state[status_group];
      snapshot[3] = tile_state[status_group] == 3'd1;
      snapshot[4] = tile_busy[status_group];
      snapshot[9:8] = tile_sticky[status_group];
      snapshot[12:10] = top_sticky[status_group];
      snapshot[13] = status_word[status_group][13];     // sticky overflow
      snapshot[27:16] = status_word[status_group][27:16];
    end else if (address[4:0] == 5'h04) begin
      snapshot = IDENTIFICATION;
    end else if (address[4:0] == 5'h05) begin
      snapshot = memtest_state;
    end else if (address[4:0] == 5'h06) begin
      snapshot[17:0] = memtest_fail;
    end else if (address[4:0] == 5'h07) begin
      snapshot[17:0] = memtest_tested;
    end else if (address[4:0] == 5'h08) begin
      snapshot = revision;
    end
  end

  // HOLD REGISTER
  // No reset, so a reset edge never changes the word while lclk samples it.
  logic [31:0] hold;

  always_ff @(posedge tclk) begin
    if (snapshot_due) begin
      hold <= snapshot;
    end
  end

  // LCLK ACKNOWLEDGE
  logic acknowledge_synced;

  tg_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clock    (lclk),
    .reset_n  (lclk_reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  always_ff @(posedge lclk or negedge lclk_reset_n) begin
    if (!lclk_reset_n) begin
      status_ack <= 1'b0;
      status_data <= '0;
    end else begin
      status_ack <= acknowledge_synced;
      if (acknowledge_synced && !status_ack) begin
        status_data <= hold;
      end
    end
  end

  // BUSY AND ALERT
  logic alert;
  logic alert_next;

  always_comb begin
    alert_next = 1'b0;
    for (int g = 0; g < TILES; g++) begin
      alert_next = alert_next || (|tile_sticky[g]) || (|top_sticky[g]);
    end
  end

  always_ff @(posedge tclk or negedge tclk_reset_n) begin
    if (!tclk_reset_n) begin
      alert <= 1'b0;
    end else begin
      alert <= alert_next;
    end
  end

  // Both follow the tclk side through a reset of lclk alone.
  tg_sync #(
    .WIDTH(TILES + 1)
  ) u_summary_sync (
    .clock    (lclk),
    .reset_n  (1'b1),
    .data_in  ({alert, tile_busy}),
    .data_out ({status_alert, status_busy})
  );

endmodule
