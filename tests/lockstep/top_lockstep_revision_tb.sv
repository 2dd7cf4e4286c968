// Status reads around the revision address for the top's lockstep, with no link traffic.
module top_lockstep_revision_tb;

  localparam int CHANNELS = 8;
  localparam int ACK_LIMIT = 100;    // lclk clocks

  // PORTS
  logic                    tclk;
  logic                    tclk_rst_n;
  logic                    lclk;
  logic                    lclk_rst_n;
  logic [3:0]              link_valid;
  wire  [3:0]              link_ready;
  logic [159:0]            link_data;
  logic                    sync_start;
  logic                    status_req;
  logic [5:0]              status_addr;
  wire                     status_ack;
  wire  [31:0]             status_data;
  wire  [3:0]              status_busy;
  wire                     status_alert;
  wire  [16*CHANNELS-1:0]  edge_valid;
  wire  [160*CHANNELS-1:0] edge_fine;
  logic                    test_mode;
  logic                    scan_en;
  logic [31:0]             scan_in;
  wire  [31:0]             scan_out;

  tg_top #(
    .CHANNELS (CHANNELS)
  ) dut (
    .*
  );

  // CLOCKS
  // The same periods and phases as the design's bench: every tclk edge on an
  // even picosecond and every lclk edge on an odd one.
  initial begin
    tclk = 0;
    #1.000;
    forever begin
      tclk = 1;
      #3.334;
      tclk = 0;
      #3.332;
    end
  end

  initial begin
    lclk = 0;
    #2.001;
    forever begin
      lclk = 1;
      #6.668;
      lclk = 0;
      #6.666;
    end
  end

  // STATUS PORT
  int revision_reads;
  int reset_returns;    // reads of 0x28 that returned after the lclk reset pin fell
  int reset_loads;      // words that came to status_data after the lclk reset pin fell
  int latency;          // lclk clocks from status_req to status_ack

  task automatic wait_acknowledge(bit level, string what);
    int waited;
    waited = 0;
    while (status_ack !== level && waited < ACK_LIMIT) begin
      @(negedge lclk);
      waited++;
    end
    if (status_ack !== level) $fatal(1, "revision bench: status_ack stays %b %s", !level, what);
  endtask

  task automatic finish_read(int address);
    wait_acknowledge(1, $sformatf("in a read of 0x%02h", address));
    if (address == 'h28) revision_reads++;
    status_req = 0;
    wait_acknowledge(0, $sformatf("after a read of 0x%02h", address));
    repeat (2) @(negedge lclk);
  endtask

  task automatic read(int address);
    @(negedge lclk);
    status_addr = 6'(address);
    @(negedge lclk);
    status_req = 1;
    finish_read(address);
  endtask

  task automatic measure_latency();
    @(negedge lclk);
    status_addr = 6'h28;
    @(negedge lclk);
    status_req = 1;
    latency = 0;
    while (status_ack !== 1'b1 && latency < ACK_LIMIT) begin
      @(negedge lclk);
      latency++;
    end
    finish_read('h28);
  endtask

  // The pin falls at once, and status_req with it. A read whose status_ack
  // is already high has returned. A read cut close to its end can still
  // load its word while the pin is low, because the lclk side sees the
  // reset through its synchronizer, but the pin holds status_ack low. A read
  // of restart_address, if 0 or more, is raised as the pin rises.
  task automatic lclk_reset_now(int restart_address);
    logic [31:0] word;
    if (status_req === 1'b1 && status_ack === 1'b1 && status_addr == 6'h28) revision_reads++;
    lclk_rst_n = 0;
    status_req = 0;
    word = status_data;
    for (int i = 0; i < 6; i++) begin
      @(negedge lclk);
      if (status_data !== word) begin
        if (status_data !== 32'h0) reset_loads++;
        word = status_data;
      end
      if (status_ack === 1'b1) begin
        if (status_addr == 6'h28) begin
          revision_reads++;
          reset_returns++;
        end
        wait_acknowledge(0, "in the lclk reset");
      end
    end
    if (restart_address >= 0) begin
      status_addr = 6'(restart_address);
      status_req = 1;
    end
    lclk_rst_n = 1;
    if (restart_address >= 0) finish_read(restart_address);
    repeat (4) @(negedge lclk);
  endtask

  // A read of 0x28 whose lclk reset pin falls the given number of lclk
  // clocks after status_req rises.
  task automatic cut_read(int clocks, int restart_address);
    @(negedge lclk);
    status_addr = 6'h28;
    @(negedge lclk);
    status_req = 1;
    repeat (clocks) @(negedge lclk);
    lclk_reset_now(restart_address);
  endtask

  // The reset's edges fall 0.5 ns after a falling tclk edge, as in the design's bench.
  task automatic tclk_reset();
    @(negedge tclk);
    #0.5;
    tclk_rst_n = 0;
    repeat (6) @(negedge lclk);
    @(negedge tclk);
    #0.5;
    tclk_rst_n = 1;
  endtask

  // A read whose tclk reset pin falls the given number of lclk clocks after
  // status_req rises, and whose request is held the given number of clocks
  // after status_ack rises. A read of 0x28 follows as soon as status_ack has
  // fallen, while the reset may still be on.
  task automatic held_read(int address, int reset_clocks, int hold_clocks);
    @(negedge lclk);
    status_addr = 6'(address);
    @(negedge lclk);
    status_req = 1;
    fork
      begin
        repeat (reset_clocks) @(negedge lclk);
        tclk_reset();
      end
    join_none
    wait_acknowledge(1, $sformatf("in a read of 0x%02h across a tclk reset", address));
    if (address == 'h28) revision_reads++;
    repeat (hold_clocks) @(negedge lclk);
    status_req = 0;
    wait_acknowledge(0, $sformatf("after a read of 0x%02h across a tclk reset", address));
    status_addr = 6'h28;
    @(negedge lclk);
    status_req = 1;
    finish_read('h28);
    wait fork;
  endtask

  // STIMULUS
  initial begin
    tclk_rst_n = 1;
    lclk_rst_n = 1;
    link_valid = 0;
    link_data = 0;
    sync_start = 0;
    status_req = 0;
    status_addr = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    revision_reads = 0;
    reset_returns = 0;
    reset_loads = 0;

    #0.5;
    tclk_rst_n = 0;
    lclk_rst_n = 0;
    repeat (10) @(negedge lclk);
    lclk_rst_n = 1;
    @(negedge tclk);
    #0.5;
    tclk_rst_n = 1;
    repeat (8) @(negedge lclk);

    // back to back, then the neighbours
    read('h28);
    read('h28);
    read('h24);
    read('h28);
    read('h29);
    read('h28);
    read('h3F);
    read('h28);
    read('h08);
    read('h27);

    // word cleared by an lclk reset alone
    read('h28);
    @(negedge lclk);
    lclk_reset_now(-1);
    read('h00);

    // reads cut by an lclk reset, restarted at the release with either address
    cut_read(3, 'h28);
    cut_read(3, 'h24);

    // reads cut just before and after they return
    measure_latency();
    for (int clocks = latency - 3; clocks <= latency + 1; clocks++) cut_read(clocks, -1);
    if (reset_loads == 0) $fatal(1, "revision bench: no read loaded its word in an lclk reset");

    // read across a tclk reset, then one after it
    read('h24);
    @(negedge lclk);
    status_addr = 6'h28;
    @(negedge lclk);
    status_req = 1;
    tclk_reset();
    finish_read('h28);
    tclk_reset();
    repeat (8) @(negedge lclk);
    read('h28);
    read('h20);

    // requests held past their acknowledge while the tclk reset pin falls,
    // from before the snapshot to the end of the hold
    for (int clocks = latency - 4; clocks <= latency + 3; clocks++) held_read('h00, clocks, 2);
    for (int clocks = latency - 4; clocks <= latency + 13; clocks++) held_read('h24, clocks, 12);
    read('h28);

    repeat (20) @(negedge lclk);
    $display("revision bench: latency %0d lclk clocks, %0d words loaded and %0d reads of 0x28 returned in an lclk reset",
             latency, reset_loads, reset_returns);
    $display("revision bench: %0d reads of 0x28 returned", revision_reads);
    $finish;
  end

endmodule
