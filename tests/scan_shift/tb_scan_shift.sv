module tb_scan_shift;

  localparam int    PORTS = 32;
  localparam int    EXTRA_BITS = 64;    // pattern bits seen at each scan output
  localparam real   SHIFT_PERIOD_NS = 40.0;
  localparam int    REPORT_LIMIT = 10;

  // PORTS
  logic             shift_clock = 1'b0;
  logic             test_mode = 1'b1;
  logic             scan_en = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

  // DESIGN
  // Every reset stays released. In test mode the top's reset synchronizers
  // pass the pins straight through, so a low pin would clear the chains.
`ifdef SCAN_TOP
  tg_top dut (
    .tclk         (shift_clock),
    .tclk_rst_n   (1'b1),
    .lclk         (shift_clock),
    .lclk_rst_n   (1'b1),
    .link_valid   (4'h0),
    .link_ready   (),
    .link_data    (160'h0),
    .sync_start   (1'b0),
    .status_req   (1'b0),
    .status_addr  (6'h0),
    .status_ack   (),
    .status_data  (),
    .status_busy  (),
    .status_alert (),
    .edge_valid   (),
    .edge_fine    (),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  tg_tile dut (
    .tclk        (shift_clock),
    .rst_n       (1'b1),
    .link_rst    (1'b0),
    .wake        (1'b0),
    .pf_valid    (1'b0),
    .pf_set      (7'h0),
    .pf_control  (32'h0),
    .pf_period   (24'h0),
    .pf_end      (1'b0),
    .pf_taken    (),
    .burst_start (1'b0),
    .rd_valid    (),
    .rd_set      (),
    .offset_data (256'h0),
    .cfg_valid   (1'b0),
    .cfg_op      (2'h0),
    .cfg_data    (8'h0),
    .status_sel  (4'h0),
    .status_word (),
    .state       (),
    .busy        (),
    .sticky      (),
    .edge_valid  (),
    .edge_fine   (),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:0]),
    .scan_out    (scan_out[5:0])
  );
  assign scan_out[PORTS-1:6] = '0;
`endif

  // Both clocks of the top take the same 25 MHz shift clock. No chain mixes
  // clocks, so their phase does not matter.
  always #(SHIFT_PERIOD_NS / 2) shift_clock = !shift_clock;

  // PATTERN
  // A hashed bit stream of its own for each chain, so that a chain that is
  // one flop short or long, or that inverts, shows a wrong bit.
  function automatic bit pattern(int chain, int index);
    bit [31:0] mixed;
    mixed = 32'(index) * 32'h9E37_79B1 ^ 32'(chain + 1) * 32'h85EB_CA6B;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B_3C6D;
    mixed = mixed ^ (mixed >> 12);
    return mixed[17];
  endfunction

  // CHAIN LENGTHS
  // +chain_length_N=L names chain N and its length in flops. A chain
  // without one is not shifted.
  int  length [PORTS];
  bit  listed [PORTS];
  int  chains;
  int  longest;

  initial begin
    for (int chain = 0; chain < PORTS; chain++) begin
      listed[chain] = $value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]);
      if (listed[chain]) begin
        chains++;
        if (length[chain] > longest) longest = length[chain];
      end
    end
  end

  // SHIFT
  int wrong [PORTS];
  int compared [PORTS];
  int failures;

  initial begin : shift_block
    #1;
    if (chains == 0) begin
      $error("scan_shift: no chain lengths given");
      $finish;
    end

    for (int chain = 0; chain < PORTS; chain++) scan_in[chain] = listed[chain] && pattern(chain, 0);

    // After shift n, the last flop of a chain of L flops holds bit n - L.
    for (int shift = 1; shift <= longest + EXTRA_BITS; shift++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < PORTS; chain++) begin
        if (!listed[chain]) continue;
        if (shift >= length[chain] && shift < length[chain] + EXTRA_BITS) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern(chain, shift - length[chain])) begin
            wrong[chain]++;
            if (wrong[chain] <= REPORT_LIMIT)
              $display("chain %0d: after %0d shifts scan_out is %b, bit %0d was %b", chain, shift,
                       scan_out[chain], shift - length[chain], pattern(chain, shift - length[chain]));
          end
        end
        scan_in[chain] = pattern(chain, shift);
      end
    end

    for (int chain = 0; chain < PORTS; chain++) begin
      if (!listed[chain]) continue;
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain], compared[chain],
               wrong[chain]);
      if (wrong[chain] != 0 || compared[chain] != EXTRA_BITS) failures++;
    end
    $display("scan_shift: %0d chains, %0d failed", chains, failures);
    if (failures != 0) begin
      $error("scan_shift: FAIL");
    end else begin
      $display("scan_shift: PASS");
    end
    $finish;
  end

endmodule
