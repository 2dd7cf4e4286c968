module tg_tb;
  import tg_model::*;

`ifdef TG_BENCH_CHANNELS
  localparam int CHANNELS = `TG_BENCH_CHANNELS;
`else
  localparam int CHANNELS = 8;
`endif
  localparam int EDGES = 16 * CHANNELS;
  localparam int REPORT_LIMIT = 30;

  // OFFSET PATTERNS
  localparam int PATTERN_ANY = 0;
  localparam int PATTERN_WORK = 1;
  localparam int PATTERN_ZERO = 2;
  localparam int PATTERN_HIGH = 3;
  localparam int PATTERN_HIGH_LESS_TWO = 4;
  localparam int PATTERN_MAX = 5;
  localparam int PATTERN_ROUND_TOP = 6;
  localparam int PATTERN_ROUND_LOW = 7;
  localparam int PATTERN_PROBE_OLD = 8;
  localparam int PATTERN_PROBE_NEW = 9;
  localparam int PATTERN_MIXED = 10;

  // PORTS
  logic                tclk;
  logic                tclk_rst_n;
  logic                lclk;
  logic                lclk_rst_n;
  logic [3:0]          link_valid;
  wire  [3:0]          link_ready;
  logic [159:0]        link_data;
  logic                sync_start;
  logic                status_req;
  logic [5:0]          status_addr;
  wire                 status_ack;
  wire  [31:0]         status_data;
  wire  [3:0]          status_busy;
  wire                 status_alert;
  wire  [EDGES-1:0]    edge_valid;
  wire  [10*EDGES-1:0] edge_fine;
  logic                test_mode;
  logic                scan_en;
  logic [31:0]         scan_in;
  wire  [31:0]         scan_out;

`ifdef TG_BENCH_CHANNELS
  tg_top #(.CHANNELS(CHANNELS)) dut (
`else
  tg_top dut (
`endif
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

  // BENCH STATE
  tg_reference model;
  string  test_name;
  longint cycle;
  longint lclk_cycle;
  int     failures;
  int     stimulus_errors;
  bit     edge_check;
  bit     port_check;
  bit [31:0] random_state;
  int     status_reads;
  bit     trace;

  // link drivers
  bit [39:0] send_queue[4][$];
  bit        offering[4];
  bit        link_hold;
  int        bubble_percent;
  longint    accept_lclk[4][$];

  // resets
  bit        ready_low;
  bit        ack_low;
  int        lclk_reset_count;
  int        ready_wait[4];

  // status port
  bit        status_port_taken;
  bit [31:0] held_data;
  bit        held_valid;
  bit        ack_was_high;
  bit        request_before;

  // figures and busy edges
  int        edges_per_clock_max;
  int        latency_min;
  int        latency_max;
  longint    edges_seen;
  longint    first_edge_clock[4][$];
  longint    busy_fall_clock[4];
  bit        busy_last[4];

  // CLOCKS
  real tclk_high_ns;
  real tclk_low_ns;
  real lclk_high_ns;
  real lclk_low_ns;

  // Every tclk edge falls on an even picosecond and every lclk edge on an odd one,
  // so the two clocks never share an edge.
  initial begin
    real period_ns;
    int  period_ps;
    int  half_ps;
    int  lclk_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.666;
    period_ps = 2 * $rtoi(period_ns * 500.0 + 0.5);
    half_ps = period_ps / 2;
    if (half_ps % 2 != 0) half_ps = half_ps + 1;
    tclk_high_ns = half_ps / 1000.0;
    tclk_low_ns = (period_ps - half_ps) / 1000.0;
    lclk_ps = 2 * period_ps + 2;
    half_ps = lclk_ps / 2;
    if (half_ps % 2 != 0) half_ps = half_ps + 1;
    lclk_high_ns = half_ps / 1000.0;
    lclk_low_ns = (lclk_ps - half_ps) / 1000.0;
  end

  initial begin
    tclk = 0;
    #1.000;
    forever begin
      tclk = 1;
      #(tclk_high_ns);
      tclk = 0;
      #(tclk_low_ns);
    end
  end

  initial begin
    lclk = 0;
    #2.001;
    forever begin
      lclk = 1;
      #(lclk_high_ns);
      lclk = 0;
      #(lclk_low_ns);
    end
  end

  // REPORTING
  function automatic void fail(string text);
    failures++;
    if (failures <= REPORT_LIMIT) $display("MISMATCH at clock %0d: %s", cycle, text);
    if (failures == 10 * REPORT_LIMIT) finish_run();
  endfunction

  function automatic void stimulus_error(string text);
    stimulus_errors++;
    $display("BENCH STIMULUS ERROR at clock %0d: %s", cycle, text);
  endfunction

  function automatic void finish_run();
    if (failures == 0 && stimulus_errors == 0) begin
      $display("test %s: %0d edges compared over %0d clocks, %0d status reads", test_name, edges_seen, cycle, status_reads);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: test %s, %0d mismatches, %0d stimulus errors", test_name, failures, stimulus_errors);
      $error("test %s failed", test_name);
    end
    $finish;
  endfunction

  // RANDOM NUMBERS
  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit [31:0] mix(bit [31:0] value);
    value ^= value >> 16;
    value *= 32'h7FEB_352D;
    value ^= value >> 15;
    value *= 32'h846C_A68B;
    value ^= value >> 16;
    return value;
  endfunction

  function automatic bit [15:0] high_offset(int group, int channel, int set, int edge_type);
    bit [31:0] hash;
    hash = mix(32'(PATTERN_HIGH) * 32'h0100_0193 ^ 32'(group) << 24 ^ 32'(channel) << 16 ^ 32'(set) << 4 ^ 32'(edge_type));
    return ((channel % 2 == 0) ? 16'hF000 : 16'hE800) | 16'(hash[10:0]);
  endfunction

  function automatic bit [15:0] table_offset(int pattern, int group, int channel, int set, int edge_type);
    bit [31:0] hash;
    hash = mix(32'(pattern) * 32'h0100_0193 ^ 32'(group) << 24 ^ 32'(channel) << 16 ^ 32'(set) << 4 ^ 32'(edge_type));
    case (pattern)
      PATTERN_WORK: begin
        if (channel == 0) return (edge_type == 0) ? 16'h0000 : hash[13:0];
        return hash[14:0];
      end
      PATTERN_ZERO: return 16'h0000;
      PATTERN_HIGH: return high_offset(group, channel, set, edge_type);
      PATTERN_HIGH_LESS_TWO: return high_offset(group, channel, set, edge_type) - 16'h2000;
      PATTERN_MAX: return 16'hFFFF;
      PATTERN_ROUND_TOP: begin
        bit [15:0] corners[6][4];
        corners = '{'{16'h0000, 16'hFFFF, 16'h0001, 16'h0002},
                    '{16'hFFFE, 16'h0003, 16'h8000, 16'h7FFF},
                    '{16'h0FFF, 16'h1000, 16'hF000, 16'hEFFF},
                    '{16'h0004, 16'h0005, 16'h0006, 16'h0007},
                    '{16'hFFFC, 16'hFFFD, 16'h1001, 16'h0FFE},
                    '{16'hFFF8, 16'hFFF0, 16'h0010, 16'h0008}};
        if (channel < 6) return corners[channel][edge_type];
        return hash[15:0];
      end
      PATTERN_ROUND_LOW: begin
        if (channel < 4) return 16'(4 * channel + edge_type);
        if (channel < 6) return 16'h0800 + 16'(4 * channel + edge_type);
        return hash[15:0];
      end
      PATTERN_PROBE_OLD: return 16'h4000 + 16'h0040 * 16'(4 * channel + edge_type);
      PATTERN_PROBE_NEW: return 16'h4008 + 16'h0040 * 16'(4 * channel + edge_type);
      PATTERN_MIXED: begin
        if (channel % 2 == 0) return high_offset(group, channel, set, edge_type);
        return hash[12:0];
      end
      default: return hash[15:0];
    endcase
  endfunction

  // CLOCK COUNT, MODEL AND EDGE COMPARISON
  always @(posedge tclk) begin
    cycle = cycle + 1;
    model.tick(cycle);
    while (model.errors.size() > 0) stimulus_error(model.errors.pop_front());
  end

  always @(negedge tclk) begin
    if (edge_check) compare_edges();
  end

  function automatic void count_edge(int slot, int bit_index);
    int latency;
    latency = int'(cycle - model.expect_start[slot][bit_index] - longint'(model.expect_coarse[slot][bit_index]));
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    edges_seen++;
    if (bit_index % (4 * CHANNELS) == 0) first_edge_clock[bit_index / (4 * CHANNELS)].push_back(cycle);
  endfunction

  function automatic void count_channels(bit [EDGES-1:0] valid);
    for (int c = 0; c < EDGES / 4; c++) begin
      int count;
      count = 0;
      for (int e = 0; e < 4; e++) count += int'(valid[4 * c + e]);
      if (count > edges_per_clock_max) edges_per_clock_max = count;
    end
  endfunction

  function automatic void compare_edges();
    int slot;
    bit [EDGES-1:0]    want_valid;
    bit [10*EDGES-1:0] want_fine;
    bit                lenient;
    slot = int'(cycle % RING);
    want_valid = model.expect_valid[slot][EDGES-1:0];
    want_fine = model.expect_fine[slot][10*EDGES-1:0];
    lenient = model.lenient(cycle);
    if (!lenient && model.expect_alt_mask[slot][EDGES-1:0] == 0 && edge_valid === want_valid && edge_fine === want_fine) begin
      if (want_valid != 0) begin
        count_channels(want_valid);
        for (int b = 0; b < EDGES; b++) begin
          if (want_valid[b]) count_edge(slot, b);
        end
      end
      return;
    end
    for (int b = 0; b < EDGES; b++) begin
      logic       seen_valid;
      logic [9:0] seen_fine;
      bit         wanted;
      bit [9:0]   fine;
      bit         has_alt;
      bit [9:0]   alt_fine;
      bit         good;
      bit         took_old;
      int         group;
      int         channel;
      seen_valid = edge_valid[b];
      seen_fine = edge_fine[10 * b +: 10];
      wanted = want_valid[b];
      fine = want_fine[10 * b +: 10];
      has_alt = model.expect_alt_mask[slot][b];
      alt_fine = model.expect_alt_fine[slot][10 * b +: 10];
      group = b / (4 * CHANNELS);
      channel = (b / 4) % CHANNELS;
      good = 0;
      took_old = 0;
      if (seen_valid === 1'b0) begin
        good = (seen_fine === 10'd0) && (!wanted || lenient);
      end else if (seen_valid === 1'b1 && wanted) begin
        if (seen_fine === fine) begin
          good = 1;
        end else if (has_alt && seen_fine === alt_fine) begin
          good = 1;
          took_old = 1;
        end
        if (good) begin
          if (has_alt) model.resolve(group, channel, model.expect_set[slot][b], b % 4, took_old);
          count_edge(slot, b);
        end
      end
      if (!good) begin
        fail($sformatf("group %0d channel %0d type %0d (T0 %0d): valid %b fine %0d, expected valid %b fine %0d%s",
                       group, channel, b % 4, model.groups[group].t0, seen_valid, seen_fine, wanted, fine,
                       has_alt ? $sformatf(" or %0d", alt_fine) : ""));
      end
    end
    count_channels(edge_valid & want_valid);
  endfunction

  // LINK DRIVERS
  always @(posedge lclk) begin
    lclk_cycle = lclk_cycle + 1;
    for (int g = 0; g < 4; g++) begin
      if (link_valid[g] === 1'b1 && link_ready[g] === 1'b1) begin
        if (ready_low) fail($sformatf("link %0d took a word while in reset", g));
        model.accept(g, link_data[40 * g +: 40], cycle);
        accept_lclk[g].push_back(lclk_cycle);
        void'(send_queue[g].pop_front());
        offering[g] = 0;
      end
    end
  end

  always @(negedge lclk) begin
    for (int g = 0; g < 4; g++) begin
      if (link_hold) begin
        offering[g] = 0;
      end else if (!offering[g] && send_queue[g].size() > 0) begin
        if (bubble_percent == 0 || model.groups[g].stream.size() < 16 || random_below(100) >= bubble_percent)
          offering[g] = 1;
      end
      link_valid[g] = offering[g];
      link_data[40 * g +: 40] = offering[g] ? send_queue[g][0] : 40'h0;
    end
  end

  task automatic send(int group, bit [39:0] word);
    send_queue[group].push_back(word);
  endtask

  task automatic load_set(int group, int set, bit [23:0] period, int pattern);
    send(group, period_word(set, period));
    for (int c = 0; c < MAX_CHANNELS; c++) begin
      for (int e = 0; e < TYPES; e++) send(group, offset_word(c, set, e, table_offset(pattern, group, c, set, e)));
    end
  endtask

  task automatic wait_sent(bit [3:0] mask);
    int waited;
    waited = 0;
    while ((mask[0] && send_queue[0].size() > 0) || (mask[1] && send_queue[1].size() > 0) ||
           (mask[2] && send_queue[2].size() > 0) || (mask[3] && send_queue[3].size() > 0)) begin
      @(negedge lclk);
      waited++;
      if (waited > 200000) begin
        fail("link words are not taken");
        finish_run();
      end
    end
  endtask

  task automatic wait_clocks(int count);
    repeat (count) @(posedge tclk);
  endtask

  task automatic wait_until_clock(longint clock);
    while (cycle < clock) @(posedge tclk);
  endtask

  // groups idle or armed and settled
  task automatic wait_quiet(bit [3:0] mask);
    wait_settled(mask, 1);
  endtask

  task automatic wait_settled(bit [3:0] mask, bit all_sent);
    int waited;
    bit done;
    waited = 0;
    done = 0;
    while (!done) begin
      @(negedge tclk);
      done = 1;
      for (int g = 0; g < 4; g++) begin
        if (mask[g]) begin
          if (all_sent && (send_queue[g].size() != 0 || offering[g])) done = 0;
          if (model.groups[g].state != IDLE && model.groups[g].state != ARMED) done = 0;
          if (model.groups[g].state == IDLE && model.groups[g].stream.size() != 0) done = 0;
          if (!model.group_quiet(g, cycle)) done = 0;
        end
      end
      waited++;
      if (waited > 2000000) begin
        fail("groups never settle");
        finish_run();
      end
    end
  endtask

  task automatic wait_state(bit [3:0] mask, state_t state);
    int  waited;
    bit  reached;
    waited = 0;
    reached = 0;
    while (!reached) begin
      @(negedge tclk);
      reached = 1;
      for (int g = 0; g < 4; g++) begin
        if (mask[g] && model.groups[g].state != state) reached = 0;
      end
      waited++;
      if (waited > 100000) begin
        fail($sformatf("groups %b never reach state %0d together", mask, int'(state)));
        finish_run();
      end
    end
  endtask

  task automatic wait_burst_end(bit [3:0] mask);
    bit running;
    running = 1;
    while (running) begin
      @(negedge tclk);
      running = 0;
      for (int g = 0; g < 4; g++) begin
        if (mask[g] && (model.groups[g].state == RUN || model.groups[g].state == DRAIN)) running = 1;
      end
    end
  endtask

  // STATUS PORT
  task automatic status_read(input int address, input bit strict, output bit [31:0] data, output bit completed);
    bit [31:0] expected;
    bit [31:0] mask;
    longint    first_clock;
    longint    last_clock;
    int        epoch;
    int        waited;
    tg_track   track;
    while (status_port_taken) @(negedge lclk);
    status_port_taken = 1;
    epoch = lclk_reset_count;
    completed = 0;
    data = 0;
    @(negedge lclk);
    status_addr = 6'(address);
    @(negedge lclk);
    status_req = 1;
    first_clock = cycle;
    expected = model.status(address);
    mask = model.status_mask(address);
    waited = 0;
    while (!completed && waited < 100 && epoch == lclk_reset_count) begin
      @(negedge lclk);
      waited++;
      if (status_ack === 1'b1) completed = 1;
    end
    if (epoch != lclk_reset_count) begin
      status_req = 0;
      status_port_taken = 0;
      return;
    end
    if (!completed) begin
      fail($sformatf("status read of 0x%02h got no acknowledge", address));
      status_req = 0;
      status_port_taken = 0;
      return;
    end
    last_clock = cycle;
    data = status_data;
    status_req = 0;
    if (trace) $display("trace: clock %0d status 0x%02h = 0x%08h (model 0x%08h)", cycle, address, data, expected);
    waited = 0;
    while (status_ack !== 1'b0 && waited < 100 && epoch == lclk_reset_count) begin
      @(negedge lclk);
      waited++;
    end
    if (status_ack !== 1'b0 && epoch == lclk_reset_count) fail("status_ack stays high after status_req falls");
    status_port_taken = 0;
    status_reads++;

    // judge after late changes are logged
    repeat (4) @(posedge tclk);
    track = model.status_track(address);
    if (track != null && track.at(first_clock, last_clock) < 0) begin
      if (strict) stimulus_error($sformatf("status read of 0x%02h in clocks %0d to %0d is not settled", address, first_clock, last_clock));
    end else if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("status 0x%02h read in clocks %0d to %0d: 0x%08h, expected 0x%08h", address, first_clock, last_clock, data, expected & mask));
    end
  endtask

  task automatic check_status(int first, int last);
    bit [31:0] data;
    bit        completed;
    for (int a = first; a <= last; a++) status_read(a, 1, data, completed);
  endtask

  task automatic check_all_status();
    check_status('h00, 'h24);
  endtask

  task automatic wait_armed(bit [3:0] mask);
    bit [31:0] data;
    bit        completed;
    for (int g = 0; g < 4; g++) begin
      if (mask[g]) begin
        int tries;
        tries = 0;
        data = 0;
        while (!data[3] && tries < 200) begin
          status_read('h20 + g, 0, data, completed);
          tries++;
        end
        if (!data[3]) fail($sformatf("group %0d never reads armed", g));
        if (model.groups[g].state != ARMED) stimulus_error($sformatf("group %0d reads armed but the model is in state %0d", g, int'(model.groups[g].state)));
      end
    end
  endtask

  // status data hold
  always @(negedge lclk) begin
    if (port_check && !ready_low) begin
      if (status_ack === 1'b1 && !ack_was_high) begin
        if (!request_before) fail("status_ack rose without a request");
        held_data = status_data;
        held_valid = 1;
      end else if (held_valid && status_data !== held_data) begin
        fail($sformatf("status_data changed from 0x%08h to 0x%08h between reads", held_data, status_data));
        held_data = status_data;
      end
    end
    ack_was_high = status_ack === 1'b1;
    request_before = status_req === 1'b1;
  end

  // BURST SYNC
  task automatic sync_burst(input bit [3:0] mask, output longint first_clock);
    @(negedge lclk);
    sync_start = 1;
    @(posedge lclk);
    first_clock = cycle + 1 + SYNC_TO_T0;
    model.sync(first_clock, mask);
    if (trace) $display("trace: clock %0d sync, T0 %0d for groups %b", cycle, first_clock, mask);
    @(negedge lclk);
    @(negedge lclk);
    sync_start = 0;
    @(negedge lclk);
  endtask

  task automatic run_burst(bit [3:0] mask);
    longint first_clock;
    wait_armed(mask);
    sync_burst(mask, first_clock);
    wait_quiet(mask);
  endtask

  // SYNCHRONIZED OUTPUTS
  always @(negedge lclk) begin
    if (port_check && !ready_low) begin
      int value;
      if ($isunknown(link_ready) || $isunknown(status_ack) || $isunknown(status_busy) || $isunknown(status_alert))
        fail($sformatf("unknown lclk output: ready %b ack %b busy %b alert %b", link_ready, status_ack, status_busy, status_alert));
      for (int g = 0; g < 4; g++) begin
        value = model.groups[g].busy.at(cycle - 9, cycle - 2);
        if (value >= 0 && status_busy[g] !== value[0])
          fail($sformatf("status_busy[%0d] is %b, expected %0d", g, status_busy[g], value));
        if (busy_last[g] && status_busy[g] === 1'b0) busy_fall_clock[g] = cycle;
        busy_last[g] = status_busy[g] === 1'b1;
      end
      value = model.alert.at(cycle - 9, cycle - 2);
      if (value >= 0 && status_alert !== value[0]) fail($sformatf("status_alert is %b, expected %0d", status_alert, value));
    end
  end

  // ports in and after reset
  always @(negedge lclk) begin
    if (ready_low && link_ready !== 4'b0000) fail($sformatf("link_ready %b while in reset", link_ready));
    if (ack_low && status_ack !== 1'b0) fail("status_ack high while the link side is in reset");
    for (int g = 0; g < 4; g++) begin
      if (ready_wait[g] > 0) begin
        if (link_ready[g] === 1'b1) begin
          ready_wait[g] = 0;
        end else begin
          ready_wait[g]--;
          if (ready_wait[g] == 0) fail($sformatf("link_ready[%0d] does not return after reset", g));
        end
      end
    end
  end

  // RESETS
  // A reset pin that falls in lclk clock k stops the lclk side two clocks
  // later: link_ready is low from the third rising lclk edge after the fall,
  // so no word is taken after that edge.
  task automatic check_link_stop(string pin, bit [3:0] ready_before);
    if (ready_before == 4'b0000) stimulus_error($sformatf("every link is full as %s falls, so its stop is not seen", pin));
    repeat (3) @(posedge lclk);
    #0.1;
    if (link_ready !== 4'b0000)
      fail($sformatf("link_ready %b at the third lclk edge after %s fell (%b before)", link_ready, pin, ready_before));
  endtask

  // Leaves the bench just after a tclk edge whose next lclk edge comes before
  // the next tclk edge, so that a reset falling now can reach the lclk side at
  // that lclk edge only by the test-mode bypass. The two clocks drift by 2 ps
  // an lclk clock, so a bad phase passes within a few hundred clocks.
  task automatic lclk_edge_ahead();
    for (int tries = 0; tries < 400; tries++) begin
      realtime low_start;
      realtime tclk_edge;
      @(negedge lclk);
      low_start = $realtime;
      @(posedge tclk);
      tclk_edge = $realtime;
      if (low_start + lclk_low_ns - tclk_edge >= 0.3) begin
        #0.1;
        return;
      end
    end
    fail("no lclk edge lies clear of the tclk edges");
    finish_run();
  endtask

  task automatic lclk_reset(int lclk_clocks, bit [3:0] offer_mask, bit [39:0] offer_word[4], bit read_after, int read_address);
    bit [3:0] ready_before;
    link_hold = 1;
    @(negedge lclk);
    @(negedge lclk);
    ready_before = link_ready;
    lclk_rst_n = 0;
    lclk_reset_count++;
    model.lclk_reset(cycle);
    held_valid = 0;
    port_check = 0;
    status_req = 0;
    check_link_stop("lclk_rst_n", ready_before);
    ready_low = 1;
    ack_low = 1;

    // words on offer through the rest of the reset
    for (int g = 0; g < 4; g++) begin
      send_queue[g].delete();
      if (offer_mask[g]) send_queue[g].push_back(offer_word[g]);
    end
    link_hold = 0;
    status_addr = 6'(read_address);
    repeat (lclk_clocks - 3) @(negedge lclk);
    ready_low = 0;
    ack_low = 0;
    lclk_rst_n = 1;
    if (read_after) status_req = 1;
    for (int g = 0; g < 4; g++) ready_wait[g] = 24;
    fork
      begin
        repeat (6) @(negedge lclk);
        port_check = 1;
      end
    join_none
    if (read_after) begin
      int waited;
      waited = 0;
      while (status_ack !== 1'b1 && waited < 100) begin
        @(negedge lclk);
        waited++;
      end
      if (status_ack !== 1'b1) fail("status read in the first cycle after the link reset got no acknowledge");
      else if ((status_data & model.status_mask(read_address)) !== (model.status(read_address) & model.status_mask(read_address)))
        fail($sformatf("status 0x%02h read after the link reset: 0x%08h", read_address, status_data));
      status_req = 0;
      while (status_ack !== 1'b0) @(negedge lclk);
      status_reads++;
    end
  endtask

  // The reset edges fall 0.5 ns after a falling tclk edge, away from every active clock edge.
  task automatic tclk_reset(int lclk_clocks, bit [3:0] offer_mask, bit [39:0] offer_word[4], bit read_after, int read_address, output bit [31:0] read_data);
    int waited;
    bit [3:0] ready_before;
    link_hold = 1;
    @(negedge lclk);
    @(negedge lclk);
    @(negedge tclk);
    #0.5;
    ready_before = link_ready;
    tclk_rst_n = 0;
    model.tclk_reset(cycle);
    check_link_stop("tclk_rst_n", ready_before);
    ready_low = 1;
    repeat (3) @(negedge lclk);
    for (int g = 0; g < 4; g++) begin
      send_queue[g].delete();
      if (offer_mask[g]) send_queue[g].push_back(offer_word[g]);
    end
    link_hold = 0;
    status_addr = 6'(read_address);
    if (read_after) begin
      @(negedge lclk);
      status_req = 1;
    end
    repeat (lclk_clocks - 6) @(negedge lclk);
    @(negedge tclk);
    #0.5;
    ready_low = 0;
    tclk_rst_n = 1;
    model.tclk_reset_release(cycle);
    for (int g = 0; g < 4; g++) ready_wait[g] = 24;
    read_data = 0;
    if (read_after) begin
      waited = 0;
      while (status_ack !== 1'b1 && waited < 100) begin
        @(negedge lclk);
        waited++;
      end
      if (status_ack !== 1'b1) fail("status read across the tclk reset got no acknowledge");
      read_data = status_data;
      status_req = 0;
      while (status_ack !== 1'b0) @(negedge lclk);
      status_reads++;
    end
  endtask

  // Both resets together, which is also the only time test_mode may change
  task automatic reset_all(bit test);
    bit [3:0] ready_before;
    link_hold = 1;
    @(negedge lclk);
    @(negedge lclk);
    @(negedge tclk);
    #0.5;
    ready_before = link_ready;
    tclk_rst_n = 0;
    lclk_rst_n = 0;
    model.tclk_reset(cycle);
    lclk_reset_count++;
    port_check = 0;
    held_valid = 0;
    status_req = 0;
    check_link_stop("both reset pins", ready_before);
    ready_low = 1;
    repeat (2) @(negedge lclk);
    test_mode = test;
    model.set_test_mode(test);
    repeat (6) @(negedge lclk);
    @(negedge tclk);
    #0.5;
    ready_low = 0;
    lclk_rst_n = 1;
    tclk_rst_n = 1;
    model.tclk_reset_release(cycle);
    link_hold = 0;
    for (int g = 0; g < 4; g++) ready_wait[g] = 24;
    repeat (8) @(negedge lclk);
    port_check = 1;
  endtask

  // Each reset synchronizer passes its pin straight through in scan test
  // mode, so the lclk side reacts at the first lclk edge after a pin falls.
  task automatic test_mode_resets();
    bit [31:0] data;
    bit        completed;
    bit [3:0]  ready_before;
    status_read('h24, 1, data, completed);
    wait_clocks(CONFIG_SPAN);

    // lclk_rst_n alone
    link_hold = 1;
    lclk_edge_ahead();
    ready_before = link_ready;
    if (ready_before != 4'hF || status_data === 32'h0)
      stimulus_error("links full or status data zero ahead of the test-mode link reset");
    lclk_rst_n = 0;
    lclk_reset_count++;
    model.lclk_reset(cycle);
    held_valid = 0;
    port_check = 0;
    @(posedge lclk);
    #0.1;
    if (link_ready !== 4'b0000 || status_ack !== 1'b0 || status_data !== 32'h0)
      fail($sformatf("test mode: link_ready %b, status_ack %b, status_data 0x%08h at the first lclk edge after lclk_rst_n fell",
                     link_ready, status_ack, status_data));
    ready_low = 1;
    ack_low = 1;
    repeat (5) @(negedge lclk);
    ready_low = 0;
    ack_low = 0;
    lclk_rst_n = 1;
    link_hold = 0;
    for (int g = 0; g < 4; g++) ready_wait[g] = 24;
    repeat (8) @(negedge lclk);
    if (status_data !== 32'h0) fail($sformatf("status_data 0x%08h after the test-mode link reset", status_data));
    port_check = 1;
    status_read('h24, 1, data, completed);

    // tclk_rst_n alone
    link_hold = 1;
    lclk_edge_ahead();
    ready_before = link_ready;
    if (ready_before != 4'hF) stimulus_error("links full ahead of the test-mode tclk reset");
    tclk_rst_n = 0;
    model.tclk_reset(cycle);
    @(posedge lclk);
    #0.1;
    if (link_ready !== 4'b0000)
      fail($sformatf("test mode: link_ready %b at the first lclk edge after tclk_rst_n fell", link_ready));
    ready_low = 1;
    repeat (5) @(negedge lclk);
    @(negedge tclk);
    #0.5;
    ready_low = 0;
    tclk_rst_n = 1;
    model.tclk_reset_release(cycle);
    link_hold = 0;
    for (int g = 0; g < 4; g++) ready_wait[g] = 24;
  endtask

  // TESTS
  task automatic test_workload();
    int     vectors;
    int     base[4];
    longint first_clock;
    longint sync_lclk;
    real    worst_interval;
    vectors = 1500;
    for (int g = 0; g < 4; g++) begin
      load_set(g, 0, 24'h020000, PATTERN_WORK);
      load_set(g, 1, 24'h020000, PATTERN_ZERO);
      load_set(g, 2, 24'h020000, PATTERN_WORK);
      load_set(g, 3, 24'h020000, PATTERN_WORK);
    end
    wait_quiet(4'hF);
    for (int g = 0; g < 4; g++) begin
      base[g] = accept_lclk[g].size();
      for (int n = 0; n < vectors; n++) begin
        if (n % 50 == 25) send(g, vector_word(1, 32'hFFFF_FFFF));
        else send(g, vector_word(random_below(4), random32() | 32'h1));
      end
      send(g, nop_word());
      first_edge_clock[g].delete();
    end
    wait_armed(4'hF);
    sync_burst(4'hF, first_clock);
    sync_lclk = lclk_cycle;
    wait_quiet(4'hF);

    // link rate and figures
    worst_interval = 0.0;
    for (int g = 0; g < 4; g++) begin
      int first;
      int last;
      int gaps;
      first = -1;
      gaps = 0;
      for (int n = 0; n < vectors; n++) begin
        if (first < 0 && accept_lclk[g][base[g] + n] >= sync_lclk + 40) first = n;
      end
      if (first < 0 || first > vectors / 4) begin
        fail($sformatf("group %0d: no sustained part in the link traffic", g));
        first = 0;
      end
      for (int n = first; n < vectors - 1; n++) begin
        if (accept_lclk[g][base[g] + n + 1] != accept_lclk[g][base[g] + n] + 1) gaps++;
      end
      if (gaps != 0) fail($sformatf("group %0d: link missed %0d lclk clocks of the sustained part", g, gaps));
      if (model.groups[g].underrun || model.groups[g].vectors_popped != vectors)
        fail($sformatf("group %0d: %0d of %0d vectors popped", g, model.groups[g].vectors_popped, vectors));
      last = vectors - 10;
      if (first_edge_clock[g].size() != vectors) begin
        fail($sformatf("group %0d: %0d offset-zero edges of channel 0 seen for %0d vectors", g, first_edge_clock[g].size(), vectors));
      end else begin
        real interval;
        interval = real'(first_edge_clock[g][last] - first_edge_clock[g][first]) / real'(last - first);
        if (interval > worst_interval) worst_interval = interval;
      end
    end
    $display("FIGURE vector_interval_clocks %0.3f", worst_interval);
    $display("FIGURE edges_per_clock_max %0d", edges_per_clock_max);
    $display("FIGURE edge_latency_clocks %0d", latency_max);
    if (worst_interval > 2.0 || worst_interval == 0.0) fail($sformatf("vector interval %0.3f clocks", worst_interval));
    if (edges_per_clock_max < 4) fail($sformatf("at most %0d edges per channel and clock", edges_per_clock_max));
    if (latency_min != LATENCY || latency_max != LATENCY) fail($sformatf("edge latency from %0d to %0d clocks", latency_min, latency_max));
    check_all_status();
  endtask

  task automatic test_coprime();
    bit [23:0] periods[4];
    int        vectors[4];
    longint    first_clock;
    longint    span;
    periods = '{24'h0251EB, 24'h02C28D, 24'h0335C3, 24'h03E147};
    span = 40000;
    for (int g = 0; g < 4; g++) begin
      for (int s = 0; s < 8; s++) load_set(g, s, periods[g], PATTERN_ANY);
    end
    wait_quiet(4'hF);
    for (int g = 0; g < 4; g++) begin
      vectors[g] = int'(((span - 1) << 16) / longint'(periods[g])) + 1;
      for (int n = 0; n < vectors[g]; n++) send(g, vector_word(random_below(8), random32()));
      send(g, nop_word());
    end
    wait_armed(4'hF);
    sync_burst(4'hF, first_clock);
    wait_quiet(4'hF);
    for (int g = 0; g < 4; g++) begin
      longint last_start;
      last_start = (longint'(periods[g]) * longint'(vectors[g] - 1)) >>> 16;
      $display("coprime: group %0d period 0x%06h, %0d vectors, last start T0+%0d, phase wrapped %0d times",
               g, periods[g], vectors[g], last_start, last_start / 256);
      if (model.groups[g].vectors_popped != vectors[g] || model.groups[g].underrun)
        fail($sformatf("group %0d: %0d of %0d vectors popped", g, model.groups[g].vectors_popped, vectors[g]));
    end
    check_all_status();
  endtask

  task automatic test_overflow();
    int vectors;
    vectors = 400;
    for (int g = 0; g < 4; g++) begin
      load_set(g, 0, 24'h020000, PATTERN_HIGH);
      load_set(g, 1, 24'h020000, PATTERN_HIGH_LESS_TWO);
      load_set(g, 2, 24'h020000, PATTERN_MAX);
      load_set(g, 3, 24'h020000, PATTERN_MIXED);
    end
    wait_quiet(4'hF);
    for (int g = 0; g < 4; g++) begin
      for (int n = 0; n < vectors; n++) begin
        bit [31:0] control;
        control = (random_below(2) == 0) ? 32'hFFFF_FFFF : random32();
        case (random_below(8))
          0, 1, 2: send(g, vector_word(0, control));
          3, 4: send(g, vector_word(1, control));
          5: send(g, vector_word(2, control));
          default: send(g, vector_word(3, control));
        endcase
      end
      send(g, nop_word());
    end
    run_burst(4'hF);
    for (int g = 0; g < 4; g++) begin
      int dropped;
      int replaced;
      dropped = 0;
      replaced = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        dropped += int'(model.groups[g].overflows[c]);
        replaced += int'(model.groups[g].collisions[c]);
      end
      $display("overflow: group %0d, %0d edges dropped and %0d replaced", g, dropped, replaced);
      if (dropped == 0 || replaced == 0) stimulus_error("the overflow run makes no drops or no collisions");
    end
    check_all_status();

    // Group 0 counts into saturation. The first half of the channels keeps its
    // queues full with 17-clock edges, and the second half steps its offsets
    // down by two clocks from vector to vector, so that nine vectors in a row
    // share one release clock per type.
    send(0, clear_word(1, 0));
    for (int j = 0; j < 9; j++) begin
      send(0, period_word(40 + j, 24'h020000));
      for (int c = 0; c < MAX_CHANNELS; c++) begin
        for (int e = 0; e < TYPES; e++) send(0, offset_word(c, 40 + j, e, (c < CHANNELS / 2) ? 16'hFFFF : 16'((16 - 2 * j) << 12)));
      end
    end
    wait_quiet(4'b0001);
    for (int n = 0; n < 26000; n++) send(0, vector_word(40 + n % 9, 32'hFFFF_FFFF));
    send(0, nop_word());
    run_burst(4'b0001);
    for (int c = 0; c < CHANNELS; c++) begin
      if (model.groups[0].counter_word(c) != ((c < CHANNELS / 2) ? 32'h0000_FFFF : 32'hFFFF_0000))
        stimulus_error($sformatf("channel %0d counters 0x%08h do not saturate", c, model.groups[0].counter_word(c)));
    end
    check_status('h00, 'h07);
    send(0, clear_word(1, 0));
    wait_quiet(4'b0001);
    check_status('h00, 'h07);
  endtask

  task automatic test_config_then_run();
    for (int g = 0; g < 4; g++) begin
      load_set(g, 5, 24'h030123 + 24'(g) * 24'h004000, PATTERN_ANY);
      load_set(g, 6, 24'h028000 + 24'(g) * 24'h001111, PATTERN_MIXED);

      // burst 1, then a period write ahead of burst 2 on the same set
      for (int n = 0; n < 8; n++) send(g, vector_word(5, random32()));
      send(g, period_word(5, 24'h050000 + 24'(g) * 24'h002345));
      for (int n = 0; n < 8; n++) send(g, vector_word(5, random32()));

      // offset writes ahead of burst 3
      for (int c = 0; c < MAX_CHANNELS; c++) begin
        for (int e = 0; e < TYPES; e++) send(g, offset_word(c, 5, e, table_offset(PATTERN_HIGH, g, c, 5, e)));
      end
      for (int n = 0; n < 8; n++) send(g, vector_word(5, random32()));

      // both kinds and a mode write ahead of burst 4
      send(g, period_word(5, 24'h02_0000 + 24'(g)));
      send(g, offset_word(g, 6, 2, 16'h0123));
      send(g, period_word(6, 24'h03_8000 - 24'(g)));
      send(g, mode_word(0, 8'h5A));
      for (int n = 0; n < 12; n++) send(g, vector_word(5 + random_below(2), random32()));
      send(g, mode_word(0, 8'hFF));
      send(g, nop_word());

      // Burst 5 runs over sets one address bit apart, with periods that
      // differ from group to group and offsets from channel to channel, so an
      // address bit of any table that is stuck or crossed moves an edge.
      for (int b = 0; b < 8; b++) begin
        for (int side = 0; side < 2; side++) begin
          int set;
          set = (b == 7) ? 0 : 1 << b;
          if (side == 1) set = 127 ^ set;
          load_set(g, set, 24'h040000 + 24'(mix(32'h5E70_0000 ^ 32'(g) << 8 ^ 32'(set)) & 32'h0001_FFFF), PATTERN_ANY);
        end
      end
      for (int n = 0; n < 32; n++) begin
        int set;
        set = (n % 8 == 7) ? 0 : 1 << (n % 8);
        if ((n / 8) % 2 == 1) set = 127 ^ set;
        send(g, vector_word(set, (n % 2 == 0) ? 32'hFFFF_FFFF : random32()));
      end
      send(g, nop_word());
    end
    for (int burst = 0; burst < 5; burst++) begin
      longint first_clock;
      wait_armed(4'hF);
      sync_burst(4'hF, first_clock);
      wait_burst_end(4'hF);
    end
    wait_quiet(4'hF);
    check_all_status();
  endtask

  task automatic test_underrun();
    longint first_clock;
    bit [31:0] data;
    bit        completed;
    for (int g = 0; g < 4; g++) begin
      load_set(g, 5, (g == 1) ? 24'h02FFFF : (g == 3) ? 24'h020000 : 24'h040000, PATTERN_ANY);
      load_set(g, 7, (g == 1) ? 24'h02FFFF : 24'h040000, PATTERN_MAX);
    end
    wait_quiet(4'hF);

    // Group 0 runs dry after a vector with late edges and group 2 gets its end packet
    // late. Group 1 ends normally on a coarse-17 edge, and group 3 streams beside them.
    for (int n = 0; n < 4; n++) send(0, vector_word(5, random32()));
    send(0, vector_word(7, 32'hFFFF_FFFF));
    send(1, vector_word(5, random32()));
    send(1, vector_word(7, 32'hFFFF_FFFF));
    send(1, nop_word());
    for (int n = 0; n < 3; n++) send(2, vector_word(5, 32'hFFFF_FFFF));
    for (int n = 0; n < 20; n++) send(3, vector_word(5, random32()));
    send(3, nop_word());
    wait_armed(4'hF);
    sync_burst(4'hF, first_clock);
    wait_until_clock(first_clock + 300);
    if (model.groups[0].state != DISCARD || model.groups[0].underrun_index != 5) stimulus_error("group 0 did not underrun at vector 5");
    if (model.groups[2].state != DISCARD || model.groups[2].underrun_index != 3) stimulus_error("group 2 did not underrun at vector 3");
    check_status('h20, 'h23);
    if (busy_fall_clock[1] <= model.groups[1].last_out)
      fail($sformatf("status_busy[1] fell in clock %0d, before the last edge in clock %0d", busy_fall_clock[1], model.groups[1].last_out));

    // the tails of the failed bursts are dropped
    for (int n = 0; n < 3; n++) send(0, vector_word(5, 32'hFFFF_FFFF));
    for (int n = 0; n < 6; n++) send(2, vector_word(7 - 2 * (n % 2), 32'hFFFF_FFFF));
    wait_sent(4'b0101);
    wait_clocks(300);
    status_read('h20, 1, data, completed);
    send(0, nop_word());
    send(2, nop_word());
    wait_quiet(4'hF);
    check_status('h20, 'h23);
    if (busy_fall_clock[0] <= model.groups[0].last_out) fail("status_busy[0] fell before the last edge");

    // a new burst after the discard
    for (int n = 0; n < 10; n++) send(0, vector_word(5, random32()));
    send(0, nop_word());
    for (int n = 0; n < 6; n++) send(2, vector_word(7 - 2 * random_below(2), random32()));
    send(2, nop_word());
    run_burst(4'b0101);
    check_all_status();
    for (int g = 0; g < 4; g++) send(g, clear_word(0, 1));
    wait_quiet(4'hF);
    check_status('h20, 'h23);

    // Every group runs dry after a vector with late edges. Its tail follows,
    // first while the group drains, so that the prefetch takes it into the
    // tile, and then while it discards, more than the prefetch queue holds.
    for (int g = 0; g < 4; g++) begin
      load_set(g, 12, 24'h030000, PATTERN_ANY);
      load_set(g, 13, 24'h030000, PATTERN_MAX);
    end
    wait_quiet(4'hF);
    for (int g = 0; g < 4; g++) begin
      for (int n = 0; n < 4; n++) send(g, vector_word(12, random32()));
      send(g, vector_word(13, 32'hFFFF_FFFF));
    end
    wait_armed(4'hF);
    sync_burst(4'hF, first_clock);
    wait_state(4'hF, DRAIN);
    for (int g = 0; g < 4; g++) begin
      for (int n = 0; n < 3; n++) send(g, vector_word(12 + n % 2, 32'hFFFF_FFFF));
    end
    wait_state(4'hF, DISCARD);
    for (int g = 0; g < 4; g++) begin
      if (!model.groups[g].underrun || model.groups[g].underrun_index != 5)
        stimulus_error($sformatf("group %0d did not underrun at vector 5", g));
      for (int n = 0; n < 8; n++) send(g, vector_word(12 + n % 2, 32'hFFFF_FFFF));
    end
    wait_sent(4'hF);
    wait_clocks(100);
    check_status('h20, 'h23);

    // the end packet returns every group to IDLE and a new burst is exact
    for (int g = 0; g < 4; g++) send(g, nop_word());
    wait_quiet(4'hF);
    check_status('h20, 'h23);
    for (int g = 0; g < 4; g++) begin
      if (status_busy[g] !== 1'b0) fail($sformatf("status_busy[%0d] stays high after the discard", g));
      for (int n = 0; n < 10; n++) send(g, vector_word(12 + random_below(2), random32()));
      send(g, nop_word());
    end
    run_burst(4'hF);
    check_all_status();
    discard_past_wrap();
  endtask

  // In DISCARD the clock counter keeps running and the phase still holds the
  // late vector's start, so the two match again 256 clocks after its start
  // test. Group 0 discards a steady tail across that clock, once on each
  // clock parity, because the tail reaches the tile's prefetch queue only
  // every second clock.
  task automatic discard_past_wrap();
    load_set(0, 60, 24'h400000, PATTERN_ANY);
    load_set(0, 61, 24'h040000, PATTERN_ANY);
    load_set(0, 62, 24'h050000, PATTERN_ANY);
    wait_quiet(4'hF);
    for (int parity = 0; parity < 2; parity++) begin
      longint first_clock;
      longint match_clock;
      send(0, vector_word(60, 32'hFFFF_FFFF));
      wait_armed(4'b0001);
      sync_burst(4'b0001, first_clock);

      // vector 1 starts at T0 + 64 and the late vector 2 four or five clocks later
      send(0, vector_word(((first_clock + 1) % 2 == parity) ? 61 : 62, random32()));
      wait_state(4'b0001, DRAIN);
      match_clock = model.groups[0].next_start - 1 + 256;
      if (match_clock % 2 != parity) stimulus_error("late start on the wrong parity");
      for (int n = 0; n < 200; n++) send(0, vector_word(61, 32'hFFFF_FFFF));
      wait_until_clock(match_clock + 40);
      if (model.groups[0].state != DISCARD || send_queue[0].size() == 0)
        stimulus_error("the discarded tail does not cover the counter's wrap");
      send(0, nop_word());
      wait_quiet(4'b0001);
      check_status('h20, 'h20);
    end
  endtask

  task automatic test_lclk_reset();
    longint    first_clock;
    bit [39:0] offer[4];
    for (int g = 0; g < 4; g++) begin
      load_set(g, 8, (g == 0) ? 24'hC80000 : (g == 3) ? 24'h040000 : 24'h030000, (g == 3) ? PATTERN_HIGH : PATTERN_ANY);
    end
    send(2, mode_word(0, 8'h3C));
    send(2, mode_word(1, 8'h05));
    wait_quiet(4'hF);

    // group 0 runs at period 200 and group 3 ends in DISCARD
    for (int n = 0; n < 10; n++) send(0, vector_word(8, 32'hFFFF_FFFF));
    send(0, nop_word());
    for (int n = 0; n < 3; n++) send(3, vector_word(8, 32'hFFFF_FFFF));
    wait_armed(4'b1001);
    sync_burst(4'b1001, first_clock);

    // group 1 armed after the sync
    for (int n = 0; n < 4; n++) send(1, vector_word(8, random32()));
    send(1, nop_word());
    wait_armed(4'b0010);
    if (model.groups[3].state != DISCARD) stimulus_error("group 3 is not discarding before the link reset");

    // reset four clocks after pop 3
    wait_until_clock(first_clock + 3 * 200 + 2);
    offer[0] = vector_word(8, 32'h0F0F_0F0F);
    offer[1] = 0;
    offer[2] = mode_word(1, 8'h09);
    offer[3] = 0;
    fork
      begin
        bit [31:0] data;
        bit        completed;
        status_read('h24, 1, data, completed);
      end
    join_none
    @(negedge lclk);
    lclk_reset(6, 4'b0101, offer, 1, 'h24);
    send(0, nop_word());
    if (model.groups[0].vectors_popped != 4) stimulus_error($sformatf("group 0 popped %0d vectors before the reset", model.groups[0].vectors_popped));
    wait_burst_end(4'hF);
    wait_quiet(4'hF);
    check_all_status();

    // new bursts after the reset
    for (int n = 0; n < 5; n++) send(1, vector_word(8, random32()));
    send(1, nop_word());
    for (int n = 0; n < 4; n++) send(3, vector_word(8, random32()));
    send(3, nop_word());
    run_burst(4'b1011);
    check_all_status();
  endtask

  task automatic test_tclk_reset();
    longint    first_clock;
    bit [39:0] offer[4];
    bit [31:0] data;
    for (int g = 0; g < 4; g++) begin
      load_set(g, 10, 24'h020000, PATTERN_HIGH);
      load_set(g, 11, 24'h038000, PATTERN_ANY);
    end
    load_set(2, 90, 24'h100000, PATTERN_PROBE_OLD);
    send(3, mode_word(0, 8'h66));
    send(3, mode_word(1, 8'h0A));
    send(3, config_word(5, 0, 0));
    wait_quiet(4'hF);

    // traffic on groups 0 and 1, a write storm on group 2
    for (int g = 0; g < 2; g++) begin
      for (int n = 0; n < 300; n++) send(g, vector_word(10 + random_below(2), (random_below(2) == 0) ? 32'hFFFF_FFFF : random32()));
      send(g, nop_word());
    end
    wait_armed(4'b0011);
    sync_burst(4'b0011, first_clock);
    wait_until_clock(first_clock + 150);
    for (int c = 0; c < MAX_CHANNELS; c++) begin
      for (int e = 0; e < TYPES; e++) send(2, offset_word(c, 90, e, table_offset(PATTERN_PROBE_NEW, 2, c, 90, e)));
    end
    send(2, period_word(10, 24'h020000));
    send(2, mode_word(0, 8'h0F));
    send(2, config_word(7, 0, 0));
    wait_clocks(40);

    offer[0] = 0;
    offer[1] = 0;
    offer[2] = 0;
    offer[3] = mode_word(1, 8'h05);
    tclk_reset(10, 4'b1000, offer, 1, 'h22, data);
    if ((data & model.status_mask('h22)) !== (32'h0FFF_0000 & model.status_mask('h22)))
      fail($sformatf("group 2 word read across the tclk reset: 0x%08h", data));
    wait_quiet(4'hF);
    check_all_status();

    // probe the cut writes, then every set
    send(2, vector_word(90, 32'hFFFF_FFFF));
    send(2, nop_word());
    run_burst(4'b0100);
    for (int g = 0; g < 4; g++) begin
      for (int n = 0; n < 6; n++) send(g, vector_word(10 + n % 2, 32'hFFFF_FFFF));
      send(g, nop_word());
    end
    run_burst(4'hF);
    send(2, vector_word(90, 32'hFFFF_FFFF));
    send(2, nop_word());
    run_burst(4'b0100);
    check_all_status();
  endtask

  task automatic test_rounding();
    for (int g = 0; g < 4; g++) send(g, mode_word(1, 8'h0F));
    load_set(0, 20, 24'h14FFE0, PATTERN_ROUND_TOP);
    load_set(0, 21, 24'h140001, PATTERN_ROUND_TOP);
    load_set(1, 20, 24'h140001, PATTERN_ROUND_LOW);
    load_set(2, 20, 24'h13FFFF, PATTERN_ROUND_TOP);
    load_set(3, 20, 24'h140000 | 24'(random32() & 32'hFFFF), PATTERN_ANY);
    load_set(3, 21, 24'h110000 | 24'(random32() & 32'hFFFF), PATTERN_ROUND_TOP);
    wait_quiet(4'hF);
    send(0, vector_word(20, 32'hFFFF_FFFF));
    for (int n = 0; n < 36; n++) send(0, vector_word(21, 32'hFFFF_FFFF));
    for (int n = 0; n < 70; n++) send(1, vector_word(20, 32'hFFFF_FFFF));
    for (int n = 0; n < 36; n++) send(2, vector_word(20, 32'hFFFF_FFFF));
    for (int n = 0; n < 40; n++) send(3, vector_word(20 + random_below(2), 32'hFFFF_FFFF));
    for (int g = 0; g < 4; g++) send(g, nop_word());
    run_burst(4'hF);
    check_all_status();
  endtask

  task automatic test_status();
    bit [31:0] data;
    bit        completed;
    check_status('h00, 'h3F);

    // mode registers, with unused address and data bits set
    send(0, mode_word(0, 8'hA5));
    send(0, mode_word(1, 8'h06));
    send(1, mode_word(0, 8'h00));
    send(2, config_word(3, 12'hFFE, 24'hFFFF3C));
    send(2, config_word(3, 12'hFFF, 24'hABCDE9));
    send(3, mode_word(1, 8'h00));
    for (int g = 0; g < 4; g++) begin
      load_set(g, 30, 24'h030000, PATTERN_ANY);
      load_set(g, 31, 24'h058000, PATTERN_MIXED);
    end

    // sticky bits and ignored fields
    send(0, config_word(5, 12'h123, 24'h000000));
    send(1, config_word(6, 12'h000, 24'hFFFFFF));
    send(2, config_word(7, 12'hFFF, 24'h000001));
    send(1, period_word(30, 24'h01FFFF));
    send(3, period_word(31, 24'h000000));
    send(0, config_word(1, {3'd0, 7'd30, 2'd1}, 24'hFF1234));
    send(0, config_word(0, 12'hABC, 24'h123456));
    wait_quiet(4'hF);
    check_status('h00, 'h24);

    // armed, then running
    for (int g = 0; g < 4; g += 2) begin
      for (int n = 0; n < 40; n++) send(g, vector_word(30 + random_below(2), 32'hFFFF_FFFF));
      send(g, nop_word());
    end
    wait_armed(4'b0101);
    wait_settled(4'b0101, 0);
    check_status('h20, 'h23);
    begin
      longint first_clock;
      sync_burst(4'b0101, first_clock);
      wait_until_clock(first_clock + 8);
      status_read('h20, 1, data, completed);
      status_read('h22, 1, data, completed);
    end
    wait_quiet(4'hF);
    check_status('h00, 'h24);

    // the other modes and both clears
    for (int g = 0; g < 4; g++) begin
      send(g, mode_word(0, 8'hFF));
      send(g, mode_word(1, 8'h0F));
      for (int n = 0; n < 30; n++) send(g, vector_word(30 + random_below(2), random32()));
      send(g, nop_word());
    end
    run_burst(4'hF);
    check_status('h00, 'h23);
    send(0, clear_word(1, 0));
    send(1, clear_word(0, 1));
    send(2, clear_word(1, 1));
    send(3, clear_word(0, 0));
    wait_quiet(4'hF);
    check_status('h00, 'h23);
    for (int g = 0; g < 4; g++) send(g, clear_word(1, 1));
    wait_quiet(4'hF);
    if (status_alert !== 1'b0) fail("status_alert stays high after every sticky bit is cleared");
    check_status('h00, 'h3F);

    // registers in scan test mode, with the macros disabled
    reset_all(1);
    check_status('h00, 'h24);
    send(0, mode_word(0, 8'h81));
    send(1, mode_word(1, 8'h03));
    send(2, config_word(6, 12'h000, 24'h000000));
    send(3, clear_word(1, 1));
    wait_quiet(4'hF);
    check_status('h20, 'h24);

    // table writes that the disabled macros never take
    for (int g = 0; g < 4; g++) begin
      send(g, period_word(30, 24'h070000));
      send(g, period_word(31, 24'h024000));
      for (int c = 0; c < MAX_CHANNELS; c++) begin
        for (int e = 0; e < TYPES; e++) begin
          send(g, offset_word(c, 30, e, table_offset(PATTERN_HIGH, g, c, 30, e)));
          send(g, offset_word(c, 31, e, table_offset(PATTERN_PROBE_OLD, g, c, 31, e)));
        end
      end
    end
    wait_quiet(4'hF);
    test_mode_resets();
    wait_quiet(4'hF);
    check_status('h20, 'h24);

    // the tables are untouched by test mode
    reset_all(0);
    for (int g = 0; g < 4; g++) begin
      for (int n = 0; n < 8; n++) send(g, vector_word(30 + n % 2, 32'hFFFF_FFFF));
      send(g, nop_word());
    end
    run_burst(4'hF);
    check_all_status();
  endtask

  task automatic test_idle_wake();
    for (int g = 0; g < 4; g++) begin
      load_set(g, 40, 24'hFFFFFF, PATTERN_ANY);
      load_set(g, 41, 24'h034000, PATTERN_HIGH);
    end
    wait_quiet(4'hF);

    // period just below 256 wraps the clock counter on every vector
    for (int n = 0; n < 6; n++) send(0, vector_word(40, 32'hFFFF_FFFF));
    send(0, nop_word());
    run_burst(4'b0001);

    // wake by a status read
    wait_clocks(2500);
    check_status('h00, 'h07);
    check_status('h20, 'h20);

    // wake by a link word
    wait_clocks(2500);
    send(1, mode_word(0, 8'h3C));
    wait_quiet(4'b0010);
    check_status('h21, 'h21);

    // a vector wakes the gated group and arms it within 32 clocks
    wait_clocks(2500);
    send(2, vector_word(41, 32'hFFFF_FFFF));
    wait_sent(4'b0100);
    wait_clocks(33);
    begin
      bit [31:0] data;
      bit        completed;
      status_read('h22, 0, data, completed);
      if (!data[3]) fail($sformatf("group 2 reads 0x%08h, not armed, 33 clocks after its first vector", data));
    end

    // wake by burst sync
    for (int n = 0; n < 4; n++) send(2, vector_word(41, 32'hFFFF_FFFF));
    send(2, nop_word());
    wait_armed(4'b0100);
    wait_clocks(2000);
    begin
      longint first_clock;
      sync_burst(4'b0100, first_clock);
    end
    wait_quiet(4'b0100);

    wait_clocks(2500);
    for (int g = 0; g < 4; g++) begin
      for (int n = 0; n < 10; n++) send(g, vector_word(41, random32()));
      send(g, nop_word());
    end
    run_burst(4'hF);
    check_all_status();
  endtask

  task automatic test_sync_rules();
    longint    first_clock;
    bit [31:0] data;
    bit        completed;
    for (int g = 0; g < 4; g++) begin
      load_set(g, 50, 24'h040000, PATTERN_ANY);
      load_set(g, 51, 24'h640000, PATTERN_ANY);
    end
    wait_quiet(4'hF);

    // no group armed
    sync_burst(4'b0000, first_clock);
    wait_clocks(200);
    check_status('h20, 'h23);

    // sync before group 1 arms
    for (int n = 0; n < 20; n++) send(0, vector_word(51, random32()));
    send(0, nop_word());
    for (int n = 0; n < 3; n++) send(3, vector_word(50, 32'hFFFF_FFFF));
    wait_armed(4'b1001);
    @(negedge lclk);
    sync_start = 1;
    @(posedge lclk);
    first_clock = cycle + 1 + SYNC_TO_T0;
    model.sync(first_clock, 4'b1001);
    @(negedge lclk);
    @(negedge lclk);
    sync_start = 0;
    for (int n = 0; n < 4; n++) send(1, vector_word(50, random32()));
    send(1, nop_word());
    wait_armed(4'b0010);
    wait_quiet(4'b0010);
    status_read('h21, 1, data, completed);
    if (model.groups[3].state != DISCARD) stimulus_error("group 3 is not discarding");
    status_read('h23, 1, data, completed);

    // sync during a burst and a discard
    sync_burst(4'b0010, first_clock);
    wait_burst_end(4'b0010);
    wait_quiet(4'b0010);
    status_read('h20, 1, data, completed);

    // sync held high, waiting group fills
    @(negedge lclk);
    sync_start = 1;
    @(posedge lclk);
    model.sync(cycle + 1 + SYNC_TO_T0, 4'b0000);
    begin
      int taken;
      taken = accept_lclk[2].size();
      for (int n = 0; n < 30; n++) send(2, vector_word(50, random32()));
      send(2, nop_word());
      wait_armed(4'b0100);
      wait_clocks(200);
      taken = accept_lclk[2].size() - taken;
      $display("sync_rules: a waiting group takes %0d link words", taken);
      if (taken < 17 || taken > 24) fail($sformatf("a waiting group takes %0d link words, beyond its FIFO, prefetch queue and read in flight", taken));
    end
    if (model.groups[2].state != ARMED) stimulus_error("group 2 left ARMED without a sync");
    @(negedge lclk);
    sync_start = 0;
    @(negedge lclk);
    @(negedge lclk);
    sync_burst(4'b0100, first_clock);
    send(3, nop_word());
    wait_quiet(4'hF);
    check_all_status();
  endtask

  task automatic test_random();
    int rounds;
    rounds = 8;
    for (int g = 0; g < 4; g++) begin
      for (int s = 0; s < 8; s++) load_set(g, s, 24'h020000 + 24'(random_below('h0A0000)), PATTERN_ANY);
    end
    wait_quiet(4'hF);
    bubble_percent = 20;
    for (int round = 0; round < rounds; round++) begin
      bit [3:0] mask;
      mask = 4'(random_below(15) + 1);
      for (int g = 0; g < 4; g++) begin
        if (mask[g]) begin
          int count;

          // new tables and modes
          for (int s = 0; s < 8; s++) begin
            if (random_below(3) == 0) begin
              bit [23:0] period;
              case (random_below(6))
                0: period = 24'h020000;
                1: period = 24'h02FFFF;
                2: period = 24'h020000 + 24'(random_below('h10000));
                default: period = 24'h020000 + 24'(random_below('h0C0000));
              endcase
              load_set(g, s, period, (random_below(3) == 0) ? PATTERN_HIGH : PATTERN_ANY + 16 * round);
            end
          end
          if (random_below(4) == 0) begin
            send(g, mode_word(0, 8'(random32() | 32'h1)));
            send(g, mode_word(1, 8'(random32() | 32'h1)));
          end else begin
            send(g, mode_word(0, 8'hFF));
            send(g, mode_word(1, 8'h0F));
          end

          // a burst and its end
          count = 1 + random_below(60);
          for (int n = 0; n < count; n++) send(g, vector_word(random_below(8), random32()));
          case (random_below(5))
            0: send(g, clear_word(random_below(2), random_below(2)));
            1: send(g, config_word(5 + random_below(3), 12'(random32()), 24'(random32())));
            2: send(g, period_word(random_below(8), 24'(random32()) & 24'h01FFFF));
            default: send(g, nop_word());
          endcase
        end
      end
      begin
        longint first_clock;
        bit [31:0] data;
        bit completed;
        wait_armed(mask);
        sync_burst(mask, first_clock);
        for (int r = 0; r < 3; r++) status_read(random_below('h25), 0, data, completed);
        wait_quiet(4'hF);
      end
    end
    bubble_percent = 0;
    check_all_status();
  endtask

  // WATCHDOG
  initial begin
    longint limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) limit_us = 3000;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: no end after %0d us", limit_us));
    finish_run();
  end

  // MAIN
  initial begin
    bit [31:0] seed;
    cycle = 0;
    lclk_cycle = 0;
    failures = 0;
    stimulus_errors = 0;
    edge_check = 0;
    port_check = 0;
    status_reads = 0;
    link_hold = 0;
    bubble_percent = 0;
    ready_low = 0;
    ack_low = 0;
    lclk_reset_count = 0;
    status_port_taken = 0;
    held_valid = 0;
    held_data = 0;
    ack_was_high = 0;
    request_before = 0;
    edges_per_clock_max = 0;
    latency_min = 1000;
    latency_max = -1000;
    edges_seen = 0;
    for (int g = 0; g < 4; g++) begin
      offering[g] = 0;
      ready_wait[g] = 0;
      busy_fall_clock[g] = -1;
      busy_last[g] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = mix(seed + 32'h9E37_79B9) | 32'h1;
    model = new(CHANNELS);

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

    // Both resets fall ahead of the first clock edge, so that a design that
    // starts from a random state sees a reset edge.
    #0.5;
    tclk_rst_n = 0;
    lclk_rst_n = 0;
    model.tclk_reset(0);
    wait_clocks(8);
    edge_check = 1;
    wait_clocks(12);
    @(negedge lclk);
    lclk_rst_n = 1;
    @(negedge tclk);
    #0.5;
    tclk_rst_n = 1;
    model.tclk_reset_release(cycle);
    for (int g = 0; g < 4; g++) ready_wait[g] = 24;
    repeat (8) @(negedge lclk);
    port_check = 1;

    case (test_name)
      "workload": test_workload();
      "coprime": test_coprime();
      "overflow": test_overflow();
      "config_then_run": test_config_then_run();
      "underrun": test_underrun();
      "lclk_reset": test_lclk_reset();
      "tclk_reset": test_tclk_reset();
      "rounding": test_rounding();
      "status": test_status();
      "idle_wake": test_idle_wake();
      "sync_rules": test_sync_rules();
      "random": test_random();
      default: stimulus_error($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet(4'hF);
    wait_clocks(40);
    finish_run();
  end

endmodule
