module tb_reset_x;

  localparam int CHANNELS = 8;
  localparam int EDGES = 16 * CHANNELS;
  localparam int GROUPS = 4;
  localparam int REPORT_LIMIT = 20;

  // The specification's shortest reset pulse. Every output is judged from
  // the moment both pins have been low this long.
  localparam int TCLK_RESET_CLOCKS = 8;
  localparam int LCLK_RESET_CLOCKS = 4;

  localparam bit [7:0]  CHANNEL_ENABLE = 8'h5A;
  localparam bit [31:0] IDENTIFICATION = 32'h5447_0100 | CHANNELS;

  // PORTS
  logic                tclk = 1'b0;
  logic                tclk_rst_n = 1'b0;
  logic                lclk = 1'b0;
  logic                lclk_rst_n = 1'b0;
  logic [3:0]          link_valid = '0;
  wire  [3:0]          link_ready;
  logic [159:0]        link_data = '0;
  logic                sync_start = 1'b0;
  logic                status_req = 1'b0;
  logic [5:0]          status_addr = '0;
  wire                 status_ack;
  wire  [31:0]         status_data;
  wire  [3:0]          status_busy;
  wire                 status_alert;
  wire  [EDGES-1:0]    edge_valid;
  wire  [10*EDGES-1:0] edge_fine;
  logic                test_mode = 1'b0;
  logic                scan_en = 1'b0;
  logic [31:0]         scan_in = '0;
  wire  [31:0]         scan_out;

  tg_top dut (
    .tclk         (tclk),
    .tclk_rst_n   (tclk_rst_n),
    .lclk         (lclk),
    .lclk_rst_n   (lclk_rst_n),
    .link_valid   (link_valid),
    .link_ready   (link_ready),
    .link_data    (link_data),
    .sync_start   (sync_start),
    .status_req   (status_req),
    .status_addr  (status_addr),
    .status_ack   (status_ack),
    .status_data  (status_data),
    .status_busy  (status_busy),
    .status_alert (status_alert),
    .edge_valid   (edge_valid),
    .edge_fine    (edge_fine),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCKS
  // The two clocks start apart and drift, as the specification's
  // asynchronous clocks do.
  initial begin
    #1.000;
    forever begin
      tclk = 1'b1;
      #3.333;
      tclk = 1'b0;
      #3.333;
    end
  end

  initial begin
    #2.001;
    forever begin
      lclk = 1'b1;
      #6.6665;
      lclk = 1'b0;
      #6.6665;
    end
  end

  // JUDGING
  int  tclk_clocks;
  int  lclk_clocks;
  bit  judging;
  int  samples;
  int  unknown_samples;
  int  failures;

  function automatic void fail(string text);
    failures++;
    if (failures <= REPORT_LIMIT) $display("FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  // An unknown sample is reported with its lowest unknown bit.
  function automatic void judge(string name, int width, logic [10*EDGES-1:0] value);
    samples++;
    if (!$isunknown(value)) return;
    unknown_samples++;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        fail($sformatf("%s[%0d] is %b", name, bit_index, value[bit_index]));
        return;
      end
    end
  endfunction

  always @(posedge tclk) if (!tclk_rst_n) tclk_clocks++;
  always @(posedge lclk) if (!lclk_rst_n) lclk_clocks++;

  // Outputs are sampled mid-cycle, where every zero-delay change has settled.
  always @(negedge tclk) begin
    if (judging) begin
      judge("edge_valid", EDGES, edge_valid);
      judge("edge_fine", 10 * EDGES, edge_fine);
      judge("scan_out", 32, scan_out);
    end
  end

  always @(negedge lclk) begin
    if (judging) begin
      judge("link_ready", 4, link_ready);
      judge("status_ack", 1, status_ack);
      judge("status_data", 32, status_data);
      judge("status_busy", 4, status_busy);
      judge("status_alert", 1, status_alert);
      judge("scan_out", 32, scan_out);
    end
  end

  // Outputs of each tile towards the top. rd_set has no reset and means
  // something only while rd_valid is high, so it is left out.
  function automatic void judge_tile(string tile, logic pf_taken, logic rd_valid, logic [31:0] status_word,
                                     logic [2:0] state, logic busy, logic [1:0] sticky);
    judge({tile, ".pf_taken"}, 1, pf_taken);
    judge({tile, ".rd_valid"}, 1, rd_valid);
    judge({tile, ".status_word"}, 32, status_word);
    judge({tile, ".state"}, 3, state);
    judge({tile, ".busy"}, 1, busy);
    judge({tile, ".sticky"}, 2, sticky);
  endfunction

  always @(negedge tclk) begin
    if (judging) begin
      judge_tile("u_tile0", dut.u_tile0.pf_taken, dut.u_tile0.rd_valid, dut.u_tile0.status_word,
                 dut.u_tile0.state, dut.u_tile0.busy, dut.u_tile0.sticky);
      judge_tile("u_tile1", dut.u_tile1.pf_taken, dut.u_tile1.rd_valid, dut.u_tile1.status_word,
                 dut.u_tile1.state, dut.u_tile1.busy, dut.u_tile1.sticky);
      judge_tile("u_tile2", dut.u_tile2.pf_taken, dut.u_tile2.rd_valid, dut.u_tile2.status_word,
                 dut.u_tile2.state, dut.u_tile2.busy, dut.u_tile2.sticky);
      judge_tile("u_tile3", dut.u_tile3.pf_taken, dut.u_tile3.rd_valid, dut.u_tile3.status_word,
                 dut.u_tile3.state, dut.u_tile3.busy, dut.u_tile3.sticky);
    end
  end

  // LINK AND STATUS ACCESS
  task automatic send_config(int group, bit [39:0] word);
    int waited = 0;
    @(negedge lclk);
    link_valid[group] = 1'b1;
    link_data[40 * group +: 40] = word;
    do begin
      @(posedge lclk);
      waited++;
    end while (link_ready[group] !== 1'b1 && waited < 64);
    if (link_ready[group] !== 1'b1) fail($sformatf("link %0d took no word in 64 lclk clocks", group));
    @(negedge lclk);
    link_valid[group] = 1'b0;
    link_data[40 * group +: 40] = '0;
  endtask

  task automatic status_read(int address, output logic [31:0] data);
    int waited = 0;
    @(negedge lclk);
    status_addr = 6'(address);
    @(negedge lclk);
    status_req = 1'b1;
    do begin
      @(negedge lclk);
      waited++;
    end while (status_ack !== 1'b1 && waited < 100);
    data = status_data;
    status_req = 1'b0;
    if (status_ack !== 1'b1) begin
      fail($sformatf("status read of 0x%02h got no acknowledge", address));
      return;
    end
    waited = 0;
    while (status_ack !== 1'b0 && waited < 100) begin
      @(negedge lclk);
      waited++;
    end
    if (status_ack !== 1'b0) fail("status_ack stays high after status_req falls");
  endtask

  // SEQUENCE
  initial begin : sequence_block
    logic [31:0] data;

    wait (tclk_clocks >= TCLK_RESET_CLOCKS && lclk_clocks >= LCLK_RESET_CLOCKS);
    judging = 1'b1;

    // hold reset for twice the shortest pulse
    wait (tclk_clocks >= 2 * TCLK_RESET_CLOCKS && lclk_clocks >= 2 * LCLK_RESET_CLOCKS);
    @(negedge tclk);
    #0.5;
    tclk_rst_n = 1'b1;
    lclk_rst_n = 1'b1;

    // idle, with the tile clocks gated
    repeat (300) @(posedge tclk);
    if (link_ready !== 4'hF) fail($sformatf("link_ready is %b long after reset", link_ready));

    // MODE register 0 of every group, then its status word
    for (int g = 0; g < GROUPS; g++) begin
      send_config(g, {1'b1, 3'd3, 12'd0, 16'd0, CHANNEL_ENABLE});
    end
    repeat (100) @(posedge tclk);
    for (int g = 0; g < GROUPS; g++) begin
      status_read(6'h20 + g, data);
      if (data[23:16] !== CHANNEL_ENABLE || data[2:0] !== 3'd0)
        fail($sformatf("group %0d status word 0x%08h after the mode write", g, data));
    end
    status_read(6'h24, data);
    if (data !== IDENTIFICATION) fail($sformatf("identification 0x%08h", data));
    status_read(6'h00, data);
    if (data !== 32'h0) fail($sformatf("counters of channel 0 read 0x%08h", data));

    repeat (200) @(posedge tclk);
    judging = 1'b0;

    $display("reset_x: at %0.1f ns, %0d samples, %0d unknown, %0d failures", $realtime, samples, unknown_samples,
             failures);
    if (failures != 0 || samples == 0) begin
      $error("reset_x: FAIL");
    end else begin
      $display("reset_x: PASS");
    end
    $finish;
  end

  initial begin
    #100000;
    $error("reset_x: watchdog, the sequence did not end");
    $finish;
  end

endmodule
