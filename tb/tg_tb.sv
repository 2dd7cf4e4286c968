module tg_tb;
  import tg_model::*;

`ifdef TG_BENCH_CHANNELS
  localparam int CHANNELS = `TG_BENCH_CHANNELS;
`else
  localparam int CHANNELS = 8;
`endif
  localparam int EDGES = 16 * CHANNELS;
  localparam int SETTLE_SPAN = MEMTEST_SPAN + CONFIG_SPAN + 16;   // after a MEMTEST packet or a session's start or end
  localparam int RELEASE_SLACK = 6;        // a config packet waits for the group's wake after a session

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
  int     report_limit = 30;      // mismatches printed
  int     stimulus_errors;
  bit     edge_check;
  bit     port_check;
  bit [31:0] random_state;
  bit [31:0] bubble_state;    // link bubbles, drawn apart from the tests
  int     status_reads;
  bit     trace;

  // link drivers
  bit [39:0] send_queue[4][$];
  bit        offering[4];
  bit        link_hold;
  int        bubble_percent;
  longint    accept_lclk[4][$];
  longint    accept_clock[4][$];

  // resets
  bit        ready_low;
  bit        ack_low;
  int        lclk_reset_count;
  int        ready_wait[4];
  int        reset_edges;         // lclk edges with a reset pin low
  int        offered_in_reset;    // words offered at those edges
  int        taken_in_reset;
  bit        stop_failed;         // link_ready seen high in this reset

  // status port
  bit        status_port_taken;
  bit [31:0] held_data;
  bit        held_valid;
  bit        ack_was_high;
  bit        request_at_edge;     // status_req at the last lclk edge
  bit        ack_at_edge;         // status_ack just before it
  int        ack_rises;           // for the request at the port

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
    if (failures <= report_limit) $display("MISMATCH at clock %0d: %s", cycle, text);
    if (failures == 10 * report_limit) finish_run();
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

  // A conditional of two strings that differ in length gives a padded
  // vector in Verilator, so messages pick their words here.
  function automatic string choose(bit condition, string when_true, string when_false);
    if (condition) return when_true;
    return when_false;
  endfunction

  // RANDOM NUMBERS
  function automatic bit [31:0] step_random(ref bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit [31:0] random32();
    return step_random(random_state);
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // Simulators evaluate the arguments of a call in different orders, so each
  // draw has a statement of its own. The control word comes first here.
  function automatic bit [39:0] random_vector(int first_set, int sets, int step, bit [31:0] control);
    return vector_word(first_set + step * random_below(sets), control);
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
  // A word handed over while a reset pin is low is lost with the FIFO's
  // contents. The port monitor reports the transfer.
  always @(posedge lclk) begin
    lclk_cycle = lclk_cycle + 1;
    for (int g = 0; g < 4; g++) begin
      if (link_valid[g] === 1'b1 && link_ready[g] === 1'b1) begin
        if (tclk_rst_n === 1'b1 && lclk_rst_n === 1'b1) begin
          model.accept(g, link_data[40 * g +: 40], cycle);
`ifdef TG_BENCH_PROBES
          probe_accept(g, link_data[40 * g +: 40]);
`endif
        end
        accept_lclk[g].push_back(lclk_cycle);
        accept_clock[g].push_back(cycle);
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
        // The bubbles take a stream of their own, because a test may draw in
        // the same time step and the order of the two would be free.
        if (bubble_percent == 0 || model.groups[g].stream.size() < 16 || step_random(bubble_state) % 100 >= 32'(bubble_percent))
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
      if (trace) begin
        foreach (track.changes[i]) begin
          if (track.changes[i].hi >= first_clock && track.changes[i].lo <= last_clock)
            $display("trace:   change in clocks %0d to %0d", track.changes[i].lo, track.changes[i].hi);
        end
      end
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

  // revision word and unused addresses
  task automatic check_revision();
    check_status('h28, 'h29);
    check_status('h3F, 'h3F);
  endtask

  // Reads in mid-burst, each begun and ended with every group of the mask
  // running. They alternate the revision word and an unused address.
  task automatic reads_in_burst(bit [3:0] mask, int pairs);
    bit [31:0] data;
    bit        completed;
    int        in_burst;
    in_burst = 0;
    wait_state(mask, RUN);
    for (int n = 0; n < pairs; n++) begin
      bit running;
      wait_clocks(150);
      running = groups_in(mask, RUN);
      status_read('h28, 1, data, completed);
      status_read('h29 + n % 23, 1, data, completed);
      if (running && groups_in(mask, RUN)) in_burst++;
    end
    if (in_burst != pairs) stimulus_error($sformatf("%0d of %0d pairs of status reads fell inside the burst", in_burst, pairs));
  endtask

  function automatic bit groups_in(bit [3:0] mask, state_t state);
    for (int g = 0; g < 4; g++) begin
      if (mask[g] && model.groups[g].state != state) return 0;
    end
    return 1;
  endfunction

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
        held_data = status_data;
        held_valid = 1;
      end else if (held_valid && status_data !== held_data) begin
        fail($sformatf("status_data changed from 0x%08h to 0x%08h between reads", held_data, status_data));
        held_data = status_data;
      end
    end
    ack_was_high = status_ack === 1'b1;
  end

  // Each rising lclk edge judges the change of status_ack at the edge
  // before it, against the request that the block sampled there. The ack
  // rises once for each request and only while it is high, and falls only
  // after it has fallen. A tclk reset alone leaves this rule standing.
  always @(posedge lclk) begin
    bit request;
    bit ack;
    request = status_req === 1'b1;
    ack = status_ack === 1'b1;
    if (port_check) begin
      if (ack && !ack_at_edge && !request_at_edge) fail("status_ack rose with status_req low");
      else if (ack && !ack_at_edge && ack_rises > 0) fail("status_ack rose a second time for one request");
      if (!ack && ack_at_edge && request_at_edge) fail("status_ack fell with status_req still high");
    end
    if (request && !request_at_edge) ack_rises = 0;
    if (ack && !ack_at_edge) ack_rises++;
    request_at_edge = request;
    ack_at_edge = ack;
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
      value = model.alert_at(cycle - 9, cycle - 2);
      if (value >= 0 && status_alert !== value[0]) fail($sformatf("status_alert is %b, expected %0d", status_alert, value));
    end
  end

  // status_ack is low at every lclk edge while lclk_rst_n is low.
  always @(posedge lclk) begin
    if (lclk_rst_n === 1'b0 && status_ack !== 1'b0) fail("status_ack high at an lclk edge with lclk_rst_n low");
  end

  // ports in and after reset
  // Every lclk edge with a reset pin low is judged, and the first one that
  // shows a link ready is reported for that reset.
  always @(posedge lclk) begin
    if (tclk_rst_n !== 1'b1 || lclk_rst_n !== 1'b1) begin
      reset_edges++;
      for (int g = 0; g < 4; g++) begin
        if (link_valid[g] === 1'b1) offered_in_reset++;
        if (link_valid[g] === 1'b1 && link_ready[g] !== 1'b0) taken_in_reset++;
      end
      if (link_ready !== 4'b0000 && !stop_failed)
        fail($sformatf("link_ready %b, link_valid %b at an lclk edge with tclk_rst_n %b and lclk_rst_n %b", link_ready, link_valid,
                       tclk_rst_n, lclk_rst_n));
      if (link_ready !== 4'b0000) stop_failed = 1;
    end else begin
      stop_failed = 0;
    end
  end

  always @(negedge lclk) begin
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
  // Either reset pin takes link_ready low with its fall, so no lclk edge
  // from the fall to the pin's release offers a transfer. The monitor above
  // judges every such edge. The pin stays low here for three lclk edges.
  task automatic check_link_stop(string pin, bit [3:0] ready_before);
    if (ready_before == 4'b0000) stimulus_error($sformatf("every link is full as %s falls, so its stop is not seen", pin));
    ready_low = 1;
    repeat (3) @(posedge lclk);
  endtask

  // Leaves the bench just after a tclk edge whose next lclk edge comes before
  // the next tclk edge, so that a reset falling now can reach the lclk
  // side's registers at that lclk edge only by the test-mode bypass. The two
  // clocks drift by 2 ps an lclk clock, so a bad phase passes within a few
  // hundred clocks.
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
    link_hold = 1;
    @(negedge lclk);
    @(negedge lclk);
    lclk_reset_now(lclk_clocks, offer_mask, offer_word, read_after, read_address);
  endtask

  // The pin falls at once. The links must be on hold.
  task automatic lclk_reset_now(int lclk_clocks, bit [3:0] offer_mask, bit [39:0] offer_word[4], bit read_after, int read_address);
    bit [3:0] ready_before;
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

  // One reset pin falls lead_ns ahead of a rising lclk edge while every
  // link offers a word in each lclk clock, and rises 60 ns later. The links
  // keep offering their words throughout, and none may be taken before the
  // pin rises.
  task automatic link_stop_trial(bit tclk_pin, real lead_ns);
    int    offered;
    int    taken;
    int    edges;
    string pin;
    pin = choose(tclk_pin, "tclk_rst_n", "lclk_rst_n");
    @(posedge lclk);
    #(lclk_high_ns + lclk_low_ns - lead_ns);
    for (int g = 0; g < 4; g++) begin
      if (link_hold || send_queue[g].size() == 0 || accept_lclk[g].size() == 0 || accept_lclk[g][$] < lclk_cycle - 2)
        stimulus_error($sformatf("link %0d takes no words in the lclk clocks ahead of %s", g, pin));
    end
    offered = offered_in_reset;
    taken = taken_in_reset;
    edges = reset_edges;
    ready_low = 1;
    if (tclk_pin) begin
      tclk_rst_n = 0;
      model.tclk_reset(cycle);
    end else begin
      lclk_rst_n = 0;
      lclk_reset_count++;
      model.lclk_reset(cycle);
      held_valid = 0;
      port_check = 0;
    end
    #60.0;
    @(negedge tclk);
    #0.5;
    ready_low = 0;
    if (tclk_pin) begin
      tclk_rst_n = 1;
      model.tclk_reset_release(cycle);
    end else begin
      lclk_rst_n = 1;
      fork
        begin
          repeat (6) @(negedge lclk);
          port_check = 1;
        end
      join_none
    end
    for (int g = 0; g < 4; g++) ready_wait[g] = 24;
    $display("link stop: %s fell %0.2f ns ahead of an lclk edge, %0d words offered at %0d lclk edges in reset, %0d taken",
             pin, lead_ns, offered_in_reset - offered, reset_edges - edges, taken_in_reset - taken);
    if (offered_in_reset - offered < 4 * (reset_edges - edges)) stimulus_error("a link stops offering in the reset");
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

`ifdef TG_BENCH_PROBES
  // PROBES OF THE TILE CLOCKS AND PERIOD MACROS
  // Built only by the probe bench, whose tb/tg_probes.sv binds the probes to
  // the tiles' clock gates and to the period macros.
  localparam int GATE_DELAY = 3;           // a wake reason in clock t opens the gate for edge t+3
  localparam int RESET_CLEAR = 64;         // clocks after a reset pin before the gates are judged again
  localparam int CUT_REACH = 4;            // clocks after a reset pin in which a read issued before it may land

  typedef struct {
    longint first;
    longint last;
  } span_t;

  typedef struct {
    bit     write;
    int     set;
    longint accepted;
  } access_due_t;

  span_t       wake_spans[$];              // burst sync and status reads wake every group
  longint      quiet_since[4] = '{-1, -1, -1, -1};
  longint      word_reason[4] = '{-1, -1, -1, -1};
  longint      judge_until[4] = '{-1, -1, -1, -1};
  longint      accepted_clock[4] = '{-1, -1, -1, -1};
  longint      written_clock[4] = '{-1, -1, -1, -1};
  longint      reset_clock = 0;
  bit          request_seen = 0;
  bit          sync_seen = 0;
  longint      gate_edges[4][$];
  int          judged_clocks[4] = '{0, 0, 0, 0};
  access_due_t accesses_due[4][$];
  int          period_reads[4] = '{0, 0, 0, 0};
  int          period_writes[4] = '{0, 0, 0, 0};

`ifdef TG_BENCH_MEMORY
  // memory test sessions
  longint      session_ends[$];
  longint      cut_from = -1;             // a tclk reset may cut sessions that end after this clock
  bit [MACROS-1:0] macros_seen = 0;
  int          sessions_checked = 0;
  int          sessions_cut = 0;
  longint      first_enable_rise = -1;    // earliest A_BIST_EN rise since the bench cleared it
`endif

  // wake reasons seen at the ports
  always @(posedge lclk) begin
    if (status_req === 1'b1 && !request_seen) wake_spans.push_back('{first: cycle + 3, last: cycle + 10});
    if (sync_start === 1'b1 && !sync_seen) wake_spans.push_back('{first: cycle + 3, last: cycle + 4});
    request_seen = status_req === 1'b1;
    sync_seen = sync_start === 1'b1;
  end

  // A group is judged while it is idle by every account the bench has, with
  // no reset near. Its gate must then follow the reasons exactly.
  function automatic bit group_idle(int g);
    return model.groups[g].state == IDLE && model.groups[g].stream.size() == 0 && send_queue[g].size() == 0 &&
           !offering[g] && model.group_quiet(g, cycle) && cycle > reset_clock + RESET_CLEAR && !test_mode;
  endfunction

  function automatic bit gate_judged_now(int g);
    return (quiet_since[g] >= 0 && cycle >= quiet_since[g] + GATE_DELAY) || cycle <= judge_until[g];
  endfunction

  function automatic bit wake_reason(int g, longint clock);
    if (word_reason[g] >= 0 && clock >= word_reason[g]) return 1;
    foreach (wake_spans[i]) begin
      if (clock >= wake_spans[i].first && clock <= wake_spans[i].last) return 1;
    end
    return 0;
  endfunction

  // A word accepted at this lclk edge shows in tclk from the clock after the
  // next tclk edge.
  function automatic void probe_accept(int g, bit [39:0] word);
    accepted_clock[g] = cycle + 1;
    if (quiet_since[g] >= 0 && cycle + 1 >= quiet_since[g] + GATE_DELAY) begin
      word_reason[g] = cycle + 2;
      judge_until[g] = cycle + 2 + GATE_DELAY;
    end
    if (test_mode) return;
    if (!word[39]) begin
      accesses_due[g].push_back('{write: 0, set: int'(word[38:32]), accepted: cycle});
    end else if (word[38:36] == 3'd2 && word[23:17] != 7'd0) begin
      accesses_due[g].push_back('{write: 1, set: int'(word[32:26]), accepted: cycle});
    end
  endfunction

  always @(negedge tclk) begin
    if (tclk_rst_n !== 1'b1 || lclk_rst_n !== 1'b1) reset_clock = cycle;
    for (int g = 0; g < 4; g++) begin
      bit rose;
      bit expected;
      rose = tg_probe::gate_rose[g];
      tg_probe::gate_rose[g] = 0;
      if (rose) begin
        gate_edges[g].push_back(cycle);
        if (gate_edges[g].size() > 256) void'(gate_edges[g].pop_front());
      end
      if (!group_idle(g)) begin
        quiet_since[g] = -1;
      end else if (quiet_since[g] < 0) begin
        quiet_since[g] = cycle;
        if (cycle > judge_until[g]) word_reason[g] = -1;
      end
      if (gate_judged_now(g)) begin
        judged_clocks[g]++;
        expected = wake_reason(g, cycle - GATE_DELAY);
        if (rose != expected)
          fail($sformatf("tile %0d clock %s at edge %0d, its wake reasons say %s", g, choose(rose, "rose", "stood"),
                         cycle, choose(expected, "run", "stop")));
      end
    end
    while (wake_spans.size() > 0 && wake_spans[0].last < cycle - 16) void'(wake_spans.pop_front());
    check_period_accesses();
  end

  // Each access must be the next one that the group's link words call for.
  // Words that a reset cleared from a FIFO are never read and are skipped.
  function automatic void check_period_accesses();
    if (cycle > reset_clock + CUT_REACH) begin
      for (int g = 0; g < 4; g++) begin
        while (accesses_due[g].size() > 0 && accesses_due[g][0].accepted <= reset_clock) void'(accesses_due[g].pop_front());
      end
    end
    while (tg_probe::accesses.size() > 0) begin
      tg_probe::access_t access;
      int group;
      int set;
      access = tg_probe::accesses.pop_front();
      group = 2 * access.macro_index + int'(access.address[7]);
      set = int'(access.address[6:0]);
      if (access.macro_index < 0 || access.read == access.write) begin
        fail($sformatf("period macro %0d enabled at address 0x%02h with read %b and write %b",
                       access.macro_index, access.address, access.read, access.write));
        continue;
      end
      if (access.write) begin
        period_writes[group]++;
        written_clock[group] = cycle;
      end else begin
        period_reads[group]++;
      end
      while (accesses_due[group].size() > 0 && accesses_due[group][0].accepted <= reset_clock &&
             (accesses_due[group][0].write != access.write || accesses_due[group][0].set != set))
        void'(accesses_due[group].pop_front());
      if (accesses_due[group].size() == 0 || accesses_due[group][0].write != access.write || accesses_due[group][0].set != set) begin
        string due;
        due = "no access";
        if (accesses_due[group].size() > 0)
          due = $sformatf("%s of set %0d", choose(accesses_due[group][0].write, "a write", "a read"), accesses_due[group][0].set);
        fail($sformatf("period macro %0d: %s of group %0d set %0d, expected %s", access.macro_index,
                       choose(access.write, "write", "read"), group, set, due));
      end else begin
        void'(accesses_due[group].pop_front());
      end
    end
  endfunction

  function automatic void probe_final();
    for (int g = 0; g < 4; g++) begin
      if (accesses_due[g].size() != 0)
        fail($sformatf("group %0d: %0d period macro accesses never came, the first a %s of set %0d", g, accesses_due[g].size(),
                       choose(accesses_due[g][0].write, "write", "read"), accesses_due[g][0].set));
    end
    $display("probes: period reads %0d %0d %0d %0d, writes %0d %0d %0d %0d, tile clocks judged in %0d %0d %0d %0d clocks",
             period_reads[0], period_reads[1], period_reads[2], period_reads[3],
             period_writes[0], period_writes[1], period_writes[2], period_writes[3],
             judged_clocks[0], judged_clocks[1], judged_clocks[2], judged_clocks[3]);
  endfunction

  task automatic wait_gates_judged(bit [3:0] mask);
    int waited;
    bit ready;
    waited = 0;
    ready = 0;
    while (!ready) begin
      @(negedge tclk);
      #0.1;
      ready = 1;
      for (int g = 0; g < 4; g++) begin
        if (mask[g] && !(quiet_since[g] >= 0 && cycle >= quiet_since[g] + GATE_DELAY + 8)) ready = 0;
      end
      waited++;
      if (waited > 20000) begin
        fail($sformatf("groups %b never settle for the gate check", mask));
        finish_run();
      end
    end
  endtask

  // One period write wakes an idle group. Its clock must rise from three
  // clocks after the word shows in tclk to one clock after the macro write.
  task automatic period_write_wake(int g, int set);
    longint first;
    longint last;
    int     seen;
    int     waited;
    written_clock[g] = -1;
    send(g, period_word(set, 24'h028000 + 24'(g)));
    wait_sent(4'b0001 << g);
    waited = 0;
    while (written_clock[g] < 0 && waited < 200) begin
      @(negedge tclk);
      waited++;
    end
    if (written_clock[g] < 0) begin
      fail($sformatf("group %0d: the period write never reached the macro", g));
      return;
    end
    wait_clocks(20);
    first = accepted_clock[g] + 1 + GATE_DELAY;
    last = written_clock[g] + 1;
    seen = 0;
    for (int i = 0; i < gate_edges[g].size(); i++) begin
      longint edge_clock;
      edge_clock = gate_edges[g][i];
      if (edge_clock >= accepted_clock[g] && edge_clock <= last + 16) begin
        if (edge_clock < first || edge_clock > last)
          fail($sformatf("tile %0d clock rose at edge %0d for a period write, outside edges %0d to %0d", g, edge_clock, first, last));
        seen++;
      end
    end
    if (seen != int'(last - first + 1))
      fail($sformatf("tile %0d clock rose %0d times for a period write, expected every edge from %0d to %0d", g, seen, first, last));
  endtask

  function automatic void preload_period(int g, int set, bit [31:0] word);
    tg_probe::preloads.push_back('{macro_index: g / 2, address: {1'(g % 2), 7'(set)}, word: word});
    model.groups[g].period[set] = word[23:0];
    model.groups[g].period_known[set] = 1;
  endfunction

  task automatic test_clock_gate();
    longint first_clock;
    for (int g = 0; g < 4; g++) begin
      load_set(g, 80, 24'h030000, PATTERN_ANY);
      load_set(g, 82, 24'h024000, PATTERN_ANY);
    end
    wait_quiet(4'hF);
    wait_gates_judged(4'hF);

    // burst sync and status reads with every group idle
    sync_burst(4'b0000, first_clock);
    wait_clocks(40);
    check_status('h24, 'h24);
    check_status('h20, 'h23);
    wait_clocks(40);

    // a period write wakes one idle group at a time
    for (int g = 0; g < 4; g++) begin
      wait_gates_judged(4'b0001 << g);
      period_write_wake(g, 81);
    end

    // a vector wakes each idle group in turn and arms it
    for (int g = 0; g < 4; g++) begin
      wait_gates_judged(4'b0001 << g);
      send(g, vector_word(80, 32'hFFFF_FFFF));
      wait_armed(4'b0001 << g);
    end
    for (int g = 0; g < 4; g++) begin
      for (int n = 0; n < 6; n++) send(g, random_vector(80, 2, 2, random32()));
      send(g, nop_word());
    end
    wait_quiet(4'hF);
    sync_burst(4'hF, first_clock);
    wait_quiet(4'hF);
    wait_gates_judged(4'hF);
    check_all_status();
    for (int g = 0; g < 4; g++) begin
      if (judged_clocks[g] < 1000) stimulus_error($sformatf("tile %0d clock judged in only %0d clocks", g, judged_clocks[g]));
    end
  endtask

  // Never-written words, below 2.0 and above, with their unused byte set
  task automatic test_period_clamped();
    bit [31:0] low_words[4];
    bit [31:0] other_words[4];
    low_words = '{32'h0001_8000, 32'hA500_0000, 32'h5A01_FFFF, 32'h0000_0001};
    other_words = '{32'h0000_0000, 32'hFF01_0000, 32'h3C03_4000, 32'hC304_0001};
    for (int g = 0; g < 4; g++) begin
      preload_period(g, 70, low_words[g]);
      preload_period(g, 71, other_words[g]);
      for (int c = 0; c < MAX_CHANNELS; c++) begin
        for (int e = 0; e < TYPES; e++) begin
          send(g, offset_word(c, 70, e, table_offset(PATTERN_ANY, g, c, 70, e)));
          send(g, offset_word(c, 71, e, table_offset(PATTERN_HIGH, g, c, 71, e)));
        end
      end
      load_set(g, 72, 24'h020000, PATTERN_ANY);
    end
    wait_quiet(4'hF);
    clamped_burst();
    check_all_status();

    // cleared, then set again
    for (int g = 0; g < 4; g++) send(g, clear_word(0, 1));
    wait_quiet(4'hF);
    check_status('h20, 'h23);
    clamped_burst();
    check_all_status();
  endtask

  // The sticky bit rises when the word is read, up to five vectors ahead of
  // the vector's start. The model sets it at the start, give or take eight
  // clocks, so six vectors at 2.0 lead the first clamped one.
  task automatic clamped_burst();
    for (int g = 0; g < 4; g++) begin
      for (int n = 0; n < 6; n++) send(g, vector_word(72, random32()));
      send(g, vector_word(70, 32'hFFFF_FFFF));
      for (int n = 0; n < 40; n++) send(g, random_vector(70, 3, 1, random32()));
      send(g, nop_word());
    end
    run_burst(4'hF);
  endtask

`ifdef TG_BENCH_MEMORY
  // MEMORY TEST AT THE MACRO PINS
  // The macro probes report each macro's session in rising edges, at which
  // the macro takes its accesses. Its timing is judged from A_BIST_EN and
  // the accesses alone, and the hold from x to the release at link_ready by
  // the memtest run.
  function automatic void check_macro_session(tg_memory_probe::session_t session);
    bit cut;
    macros_seen[session.macro_index] = 1;
    sessions_checked++;
    if (first_enable_rise < 0 || session.enable_rise < first_enable_rise) first_enable_rise = session.enable_rise;
    if (trace)
      $display("trace: macro %0d session: A_BIST_EN from edge %0d to %0d, %0d accesses from %0d to %0d, %0d wrong",
               session.macro_index, session.enable_rise, session.enable_fall, session.accesses, session.first_access,
               session.last_access, session.wrong_accesses);
    cut = cut_from >= 0 && session.enable_fall >= cut_from;
    if (session.wrong_accesses != 0)
      fail($sformatf("macro %0d: %0d accesses of its session differ from the sequence", session.macro_index, session.wrong_accesses));
    if (session.enable_rise <= previous_end(session.enable_rise) + 1)
      fail($sformatf("macro %0d: session from edge %0d follows the one that ended at %0d", session.macro_index, session.enable_rise,
                     previous_end(session.enable_rise)));

    // A tclk reset takes A_BIST_EN low two clocks after the enables, one
    // clock later than at the end of a session.
    if (session.last_access >= 0 && session.enable_fall != session.last_access + (cut ? 2 : BIST_ENABLE_FALL - LAST_ACCESS - 1))
      fail($sformatf("macro %0d: A_BIST_EN fell at edge %0d, last access at %0d%s", session.macro_index, session.enable_fall,
                     session.last_access, choose(cut, " in a session cut by a reset", "")));
    if (session.first_access >= 0 && session.first_access != session.enable_rise + FIRST_ACCESS + 1 - BIST_ENABLE_RISE)
      fail($sformatf("macro %0d: A_BIST_EN rose at edge %0d, first access at %0d", session.macro_index, session.enable_rise, session.first_access));
    if (cut) begin
      sessions_cut++;
      return;
    end
    if (session.first_access < 0)
      fail($sformatf("macro %0d: A_BIST_EN high from edge %0d to %0d with no access", session.macro_index, session.enable_rise,
                     session.enable_fall));
    if (session.missing_at_end != 0)
      fail($sformatf("macro %0d: the last %0d accesses of its session never came", session.macro_index, session.missing_at_end));
    if (session.accesses != SESSION_ACCESSES || session.last_access - session.first_access != LAST_ACCESS - FIRST_ACCESS)
      fail($sformatf("macro %0d: %0d accesses from edge %0d to %0d, %0d expected over %0d clocks", session.macro_index,
                     session.accesses, session.first_access, session.last_access, SESSION_ACCESSES, LAST_ACCESS - FIRST_ACCESS + 1));
    if (session.enable_fall - session.enable_rise != BIST_ENABLE_FALL - BIST_ENABLE_RISE)
      fail($sformatf("macro %0d: A_BIST_EN high from edge %0d to %0d, %0d clocks expected", session.macro_index,
                     session.enable_rise, session.enable_fall, BIST_ENABLE_FALL - BIST_ENABLE_RISE));
  endfunction

  function automatic longint previous_end(longint rise);
    longint latest;
    latest = -1;
    foreach (session_ends[i]) begin
      if (session_ends[i] < rise && session_ends[i] > latest) latest = session_ends[i];
    end
    return latest;
  endfunction

  int assertions_seen = 0;

  always @(negedge tclk) begin
    while (tg_memory_probe::problems.size() > 0) fail(tg_memory_probe::problems.pop_front());
    if (tg_memory_probe::assertion_failures > assertions_seen) begin
      failures += tg_memory_probe::assertion_failures - assertions_seen;
      assertions_seen = tg_memory_probe::assertion_failures;
    end
    while (tg_memory_probe::sessions.size() > 0) begin
      tg_memory_probe::session_t session;
      session = tg_memory_probe::sessions.pop_front();
      check_macro_session(session);
      session_ends.push_back(session.enable_fall);
    end
  end

  // The macros that the last sessions tested, each exactly once. The model
  // may end a session before the design does.
  task automatic check_macros_seen(int mask, int sessions);
    bit [MACROS-1:0] wanted;
    wanted = model.session_macros(mask);
    for (int waited = 0; waited < 2 * MEMTEST_SPAN && sessions_checked < sessions; waited++) @(negedge tclk);
    if (macros_seen != wanted || sessions_checked != sessions)
      fail($sformatf("sessions at macros %05h (%0d), expected %05h (%0d)", macros_seen, sessions_checked, wanted, sessions));
    macros_seen = 0;
    sessions_checked = 0;
  endtask

  // Words that wait behind a MEMTEST packet do not wake the tile, so with no
  // status read or sync the tiles of held groups stay stopped.
  task automatic tiles_stopped(bit [3:0] mask);
    longint from;
    wait_clocks(SETTLE_SPAN);
    from = cycle;
    wait_clocks(2000);
    for (int g = 0; g < 4; g++) begin
      if (mask[g] && model.groups[g].stream.size() == 0) stimulus_error($sformatf("no words wait behind group %0d's MEMTEST packet", g));
      if (mask[g] && gate_edges[g].size() > 0 && gate_edges[g][$] > from)
        fail($sformatf("tile %0d clock rose at edge %0d while its group was held with words waiting", g, gate_edges[g][$]));
    end
  endtask

  // FAULTS
  // Each class stands in one offset macro and in one period macro of other groups.
  function automatic void plant_faults(string name);
    tg_memory_probe::fault_t offset_fault;
    tg_memory_probe::fault_t period_fault;
    offset_fault = '{macro_index: -1, kind: tg_memory_probe::STUCK, address: 0, other: 0, bit_index: 0, other_bit: 0, value: 0};
    period_fault = offset_fault;
    case (name)
      "stuck_at": begin
        offset_fault = '{9, tg_memory_probe::STUCK, 'h5B, 0, 37, 0, 1};
        period_fault = '{16, tg_memory_probe::STUCK, 'hC4, 0, 9, 0, 0};
      end
      "transition": begin
        offset_fault = '{3, tg_memory_probe::NO_RISE, 'h10, 0, 63, 0, 0};
        period_fault = '{17, tg_memory_probe::NO_FALL, 'hFF, 0, 0, 0, 0};
      end
      "address": begin
        offset_fault = '{4, tg_memory_probe::ALSO_WRITES, 'h21, 'h9C, 0, 0, 0};
        period_fault = '{17, tg_memory_probe::ALSO_WRITES, 'hE0, 'h07, 0, 0, 0};
      end
      "word_coupling": begin
        offset_fault = '{14, tg_memory_probe::WORD_COUPLING, 'h40, 'h3F, 17, 0, 0};
        period_fault = '{16, tg_memory_probe::WORD_COUPLING, 'h02, 'hFD, 30, 0, 0};
      end
      "bit_coupling": begin
        offset_fault = '{11, tg_memory_probe::BIT_COUPLING, 'h77, 0, 5, 46, 1};
        period_fault = '{16, tg_memory_probe::BIT_COUPLING, 'h80, 0, 22, 3, 0};
      end
      "write_mask": begin
        offset_fault = '{6, tg_memory_probe::MASKED_WRITTEN, 'h5A, 0, 13, 0, 0};
        period_fault = '{17, tg_memory_probe::UNMASKED_KEPT, 'hA5, 0, 20, 0, 0};
      end
      default: stimulus_error($sformatf("unknown fault class %s", name));
    endcase
    if (offset_fault.macro_index >= 0) begin
      if (model.faulty_macros[offset_fault.macro_index] || model.faulty_macros[period_fault.macro_index])
        stimulus_error($sformatf("%s faults planted in a macro that already has one", name));
      tg_memory_probe::faults.push_back(offset_fault);
      tg_memory_probe::faults.push_back(period_fault);
      model.faulty_macros[offset_fault.macro_index] = 1;
      model.faulty_macros[period_fault.macro_index] = 1;
      $display("memtest: %s faults in macros %0d and %0d", name, offset_fault.macro_index, period_fault.macro_index);
    end
  endfunction

  // Every group asks for mask 0xF. Exactly the faulty macros fail, and
  // every macro is tested. +fault takes one class or a comma list, whose
  // classes must stand in different macros.
  task automatic test_memtest_fault();
    string names;
    int    first;
    if (!$value$plusargs("fault=%s", names)) names = "stuck_at";
    first = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names.getc(i) == ",") begin
        plant_faults(names.substr(first, i - 1));
        first = i + 1;
      end
    end
    for (int g = 0; g < 4; g++) load_set(g, 4, 24'h024000, PATTERN_ANY);
    wait_quiet(4'hF);
    for (int g = 0; g < 4; g++) send(g, memtest_word(4'hF));
    wait_session_running(4'hF);
    wait_clocks(SETTLE_SPAN);
    check_status('h25, 'h27);
    wait_released(4'hF);
    wait_clocks(SETTLE_SPAN);
    check_status('h20, 'h27);
    check_macros_seen(4'hF, 18);
    if (model.memtest_fail != model.faulty_macros || model.memtest_tested != {MACROS{1'b1}})
      stimulus_error("the model does not expect the planted faults alone");
  endtask

  // Scan test mode holds every request off. Then two masks, the second sent
  // while the first runs, with words behind each packet.
  task automatic test_memtest_rules();
    longint first_clock;
    int     functional[MACROS];
    for (int g = 0; g < 4; g++) load_set(g, 4, 24'h024000, PATTERN_ANY);
    wait_quiet(4'hF);

    reset_all(1);
    functional = tg_memory_probe::functional_accesses;
    for (int g = 0; g < 4; g++) send(g, memtest_word(4'hF));
    wait_clocks(3000);
    check_status('h20, 'h27);
    for (int m = 0; m < MACROS; m++) begin
      if (tg_memory_probe::functional_accesses[m] != functional[m]) fail($sformatf("macro %0d enabled in scan test mode", m));
    end
    if (sessions_checked != 0 || tg_memory_probe::sessions.size() != 0) fail("a session ran in scan test mode");
    reset_all(0);
    check_status('h25, 'h27);

    // bad_opcode keeps status_alert high through the clamped periods below
    send(1, config_word(MEMTEST_OPCODE, 12'h000, 24'h000004));

    // groups 0 and 1 first, groups 2 and 3 behind them
    for (int g = 0; g < 2; g++) begin
      send(g, memtest_word(4'b0011));
      send(g, period_word(5, 24'h02_8000 + 24'(g)));
      send(g, mode_word(0, 8'hF0));
      for (int c = 0; c < MAX_CHANNELS; c++) begin
        for (int e = 0; e < TYPES; e++) send(g, offset_word(c, 5, e, table_offset(PATTERN_MIXED, g, c, 5, e)));
      end
      for (int n = 0; n < 12; n++) send(g, vector_word(5, random32()));
      send(g, mode_word(0, 8'hFF));
    end
    wait_session_running(4'b0011);
    wait_clocks(400);
    for (int g = 2; g < 4; g++) begin
      send(g, memtest_word(4'b1100));
      for (int n = 0; n < 12; n++) send(g, vector_word(4, random32()));
      send(g, nop_word());
    end
    wait_clocks(SETTLE_SPAN);
    check_status('h20, 'h27);
    wait_released(4'b0011);
    check_macros_seen(4'b0011, 9);
    wait_armed(4'b0011);
    sync_burst(4'b0011, first_clock);
    wait_session_running(4'b1100);
    wait_clocks(SETTLE_SPAN);
    check_status('h20, 'h27);
    wait_released(4'b1100);
    check_macros_seen(4'b1100, 9);

    // group 2 and 3 run on offsets of zero and a clamped period
    wait_armed(4'b1100);
    sync_burst(4'b1100, first_clock);
    wait_quiet(4'hF);
    check_all_status();
    check_status('h25, 'h27);
  endtask

  // A tclk reset stops a session and clears its registers, and a new session
  // and table writes come in the first clocks after the reset.
  task automatic test_memtest_tclk_reset();
    longint    first_clock;
    bit [39:0] offer[4];
    bit [31:0] data;
    for (int g = 0; g < 4; g++) load_set(g, 4, 24'h024000, PATTERN_ANY);
    wait_quiet(4'hF);
    for (int g = 0; g < 4; g++) begin
      send(g, memtest_word(4'hF));
      for (int n = 0; n < 10; n++) send(g, vector_word(4, random32()));
    end
    wait_session_running(4'hF);
    tiles_stopped(4'hF);
    wait_until_clock(model.session_x + 8000);
    check_status('h25, 'h27);
    cut_from = cycle;
    offer[0] = memtest_word(4'b0001);
    offer[1] = period_word(6, 24'h02_6000);
    offer[2] = offset_word(3, 6, 1, 16'h1234);
    offer[3] = mode_word(1, 8'h07);
    tclk_reset(10, 4'hF, offer, 1, 'h25, data);
    if (data !== 32'h0) fail($sformatf("memory test state 0x%08h read across the tclk reset", data));
    wait_clocks(SETTLE_SPAN);
    check_macros_seen(4'hF, 18);
    if (sessions_cut != 18) fail($sformatf("%0d sessions cut by the tclk reset, 18 expected", sessions_cut));
    cut_from = -1;
    check_status('h20, 'h27);

    // group 0 alone after the reset
    wait_session_running(4'b0001);
    wait_clocks(SETTLE_SPAN);
    check_status('h25, 'h27);
    wait_released(4'b0001);
    check_macros_seen(4'b0001, 4);
    wait_clocks(SETTLE_SPAN);
    check_status('h25, 'h27);

    // every table written again, and a burst on it
    for (int g = 0; g < 4; g++) begin
      load_set(g, 6, 24'h02_6000 + 24'(g) * 24'h0100, PATTERN_MIXED);
      for (int n = 0; n < 20; n++) send(g, vector_word(6, random32()));
      send(g, nop_word());
    end
    run_burst(4'hF);
    check_all_status();
  endtask

  // An lclk reset cancels a request that waits for its partners and lets a
  // running session end with its results.
  task automatic test_memtest_lclk_reset();
    longint    first_clock;
    bit [39:0] offer[4];
    for (int g = 0; g < 4; g++) load_set(g, 4, 24'h024000, PATTERN_ANY);
    wait_quiet(4'hF);

    // group 0 waits for group 1, which never asks
    send(0, memtest_word(4'b0011));
    for (int n = 0; n < 8; n++) send(0, vector_word(4, random32()));
    wait_sent(4'b0001);
    wait_clocks(SETTLE_SPAN);
    check_status('h20, 'h27);
    offer[0] = vector_word(4, 32'hFFFF_FFFF);
    offer[1] = 0;
    offer[2] = 0;
    offer[3] = 0;
    lclk_reset(6, 4'b0001, offer, 1, 'h25);
    wait_clocks(SETTLE_SPAN + ARM_SPAN);
    check_status('h20, 'h27);
    send(0, nop_word());
    run_burst(4'b0001);
    check_macros_seen(0, 0);

    // a reset in the middle of a session
    for (int g = 0; g < 4; g++) begin
      send(g, memtest_word(4'hF));
      for (int n = 0; n < 10; n++) send(g, vector_word(4, random32()));
    end
    wait_session_running(4'hF);
    wait_until_clock(model.session_x + 5000);
    offer[0] = period_word(4, 24'h02_A000);
    offer[1] = period_word(4, 24'h02_C000);
    offer[2] = nop_word();
    offer[3] = mode_word(1, 8'h0D);
    lclk_reset(6, 4'hF, offer, 1, 'h25);
    wait_clocks(200);
    check_status('h20, 'h27);
    wait_released(4'hF);
    check_macros_seen(4'hF, 18);
    wait_clocks(SETTLE_SPAN);
    check_status('h20, 'h27);
    for (int g = 0; g < 4; g++) begin
      load_set(g, 4, 24'h02_4000 + 24'(g), PATTERN_ANY);
      for (int n = 0; n < 10; n++) send(g, vector_word(4, random32()));
      send(g, nop_word());
    end
    run_burst(4'hF);
    check_all_status();
  endtask

  // An lclk reset swept across the clock in which mask 0011 completes. Group
  // 0 asks first and waits, and the reset pin falls offset tclk clocks after
  // group 1's packet is taken, one clock later in each trial. The traffic of
  // every trial is the same, so group 1's request reaches the controller at
  // the same clock of each, and the outcome may change only once along the
  // sweep, from no session to a whole session.
  localparam int EDGE_SWEEP = 12;

  task automatic test_memtest_lclk_reset_edge();
    bit ran[EDGE_SWEEP + 1];
    int first_session;
    for (int g = 0; g < 4; g++) load_set(g, 4, 24'h024000 + 24'(g) * 24'h000321, PATTERN_ANY);
    wait_quiet(4'hF);
    for (int offset = 1; offset <= EDGE_SWEEP; offset++) reset_edge_trial(offset, ran[offset]);

    // outcome against the offset
    first_session = -1;
    for (int offset = 1; offset <= EDGE_SWEEP; offset++) begin
      if (ran[offset] && first_session < 0) first_session = offset;
      if (!ran[offset] && first_session > 0)
        fail($sformatf("no session with the reset at offset %0d, after one at offset %0d", offset, first_session));
    end
    if (first_session < 3 || first_session > EDGE_SWEEP - 2)
      stimulus_error($sformatf("the first session comes at offset %0d, too near an end of the sweep", first_session));
    $display("memtest: sessions ran from reset offset %0d of 1 to %0d", first_session, EDGE_SWEEP);
  endtask

  task automatic reset_edge_trial(int offset, output bit ran);
    bit [39:0] offer[4];
    bit [31:0] earlier;
    bit [31:0] state;
    bit [31:0] expected;
    bit        completed;
    int        count;
    longint    accepted;
    longint    fall_clock;

    // group 0 waits for its partner
    send(0, memtest_word(4'b0011));
    wait_sent(4'b0001);
    wait_clocks(SETTLE_SPAN);
    check_status('h25, 'h27);
    wait_clocks(100);
    earlier = model.memtest_state();
    first_enable_rise = -1;

    // group 1 completes the mask
    count = accept_clock[1].size();
    send(1, memtest_word(4'b0011));
    while (accept_clock[1].size() == count) @(negedge tclk);
    accepted = accept_clock[1][count];
    while (cycle < accepted + offset) @(negedge tclk);
    #0.5;
    link_hold = 1;
    fall_clock = cycle;
    offer = '{default: 40'h0};
    lclk_reset_now(6, 4'b0000, offer, 0, 'h25);

    // Either outcome is legal. A reset seen before the last request reaches
    // the controller cancels the mask, and one seen after the session has
    // started lets it run. The model takes the request at the earliest clock
    // and cannot tell which, so the state register decides, and it must hold
    // exactly one of the two.
    status_read('h25, 0, state, completed);
    if (!completed) finish_run();
    ran = state[0];
    expected = earlier;
    if (ran) begin
      expected[0] = 1'b1;
      expected[5] = 1'b1;
      expected[9] = 1'b0;
    end else begin
      // group 1's done bit falls only if its request reached the controller
      expected[4] = 1'b0;
      expected[9] = earlier[9] && state[9];
    end
    $display("memtest: reset at offset %0d (clock %0d, packet taken in %0d): %s, state 0x%08h", offset, fall_clock,
             accepted, choose(ran, "a session", "no session"), state);
    if (state !== expected)
      fail($sformatf("memory test state 0x%08h after the reset at offset %0d, expected 0x%08h", state, offset, expected));
    if (model.session_doubt) model.settle_session(ran, state[11:8], cycle);
    else if (ran != (model.session_mask != 0))
      fail($sformatf("%s after the reset at offset %0d, the model expects otherwise", choose(ran, "a session", "no session"), offset));

    // The pin passes two synchronizer stages, so the controller sees the
    // reset from the second clock after the one in which it fell. A session
    // must have started before that.
    if (ran) begin
      wait_released(4'b0011);
      check_macros_seen(4'b0011, 9);
      if (first_enable_rise - BIST_ENABLE_RISE >= fall_clock + 2)
        fail($sformatf("A_BIST_EN rose at edge %0d, after the reset that fell in clock %0d", first_enable_rise, fall_clock));
    end
    wait_clocks(SETTLE_SPAN);
    check_status('h20, 'h27);

    // every group runs on tables written again
    for (int g = 0; g < 4; g++) begin
      load_set(g, 4, 24'h024000 + 24'(offset) * 24'h000111 + 24'(g), PATTERN_ANY);
      for (int n = 0; n < 12; n++) send(g, vector_word(4, random32()));
      send(g, nop_word());
    end
    run_burst(4'hF);
    check_all_status();
    check_status('h25, 'h27);
    if (!ran) check_macros_seen(0, 0);
  endtask
`endif
`endif

  // LINK STOP WITH WORDS ON OFFER
  // Every group runs at period 3.0, each link offering a word in every lclk
  // clock, as the tclk reset pin falls. The words left after the reset arm
  // the groups again for a burst.
  task automatic link_stop_in_run();
    real leads[3];
    leads = '{12.07, 8.53, 2.41};
    for (int g = 0; g < 4; g++) load_set(g, 14, 24'h030000, PATTERN_ANY);
    wait_quiet(4'hF);
    foreach (leads[i]) begin
      longint first_clock;
      for (int g = 0; g < 4; g++) begin
        for (int n = 0; n < 60; n++) send(g, vector_word(14, random32()));
        send(g, nop_word());
      end
      wait_armed(4'hF);
      sync_burst(4'hF, first_clock);
      wait_until_clock(first_clock + 30);
      link_stop_trial(1, leads[i]);
      run_burst(4'hF);
    end
    check_status('h20, 'h23);
  endtask

  // Every group is armed, and its link offers a word in every lclk clock
  // into its empty FIFO as the lclk reset pin falls.
  task automatic link_stop_armed();
    real leads[3];
    leads = '{12.07, 8.53, 2.41};
    for (int g = 0; g < 4; g++) load_set(g, 9, 24'h030000, PATTERN_ANY);
    wait_quiet(4'hF);
    foreach (leads[i]) begin
      for (int g = 0; g < 4; g++) send(g, vector_word(9, random32()));
      wait_armed(4'hF);
      for (int g = 0; g < 4; g++) begin
        for (int n = 0; n < 40; n++) send(g, vector_word(9, random32()));
        send(g, nop_word());
      end
      repeat (6) @(negedge lclk);
      link_stop_trial(0, leads[i]);
      run_burst(4'hF);
    end
    check_status('h20, 'h23);
  endtask

  // MINIMUM RESET PULSES
  // A pulse of the minimum length can end before the lclk side has cleared
  // its write pointers, so a word taken in that gap would be lost with them.
  // Each trial lets the pin fall lead_ns ahead of a rising lclk edge while
  // every link offers a vector in each lclk clock, and raises it exactly one
  // minimum pulse later. Every vector taken after the rise must then run in
  // the burst that follows, where a lost one shifts or drops edges.
  task automatic short_reset_trial(bit tclk_pin, real lead_ns, real tclk_lead_ns);
    real    pulse_ns;
    int     offered;
    int     taken;
    int     edges;
    longint rise_lclk;
    int     first_after;
    string  pin;
    pin = choose(tclk_pin, "tclk_rst_n", "lclk_rst_n");
    pulse_ns = $ceil(40.0 * (lclk_high_ns + lclk_low_ns)) / 10.0;
    for (int g = 0; g < 4; g++) begin
      for (int n = 0; n < 16; n++) send(g, vector_word(17, random32()));
      send(g, nop_word());
    end
    repeat (4) @(negedge lclk);
    @(posedge lclk);
    #(lclk_high_ns + lclk_low_ns - lead_ns);
    for (int g = 0; g < 4; g++) begin
      if (link_hold || send_queue[g].size() == 0 || accept_lclk[g].size() == 0 || accept_lclk[g][$] < lclk_cycle - 1)
        stimulus_error($sformatf("link %0d takes no words in the lclk clocks ahead of %s", g, pin));
    end
    offered = offered_in_reset;
    taken = taken_in_reset;
    edges = reset_edges;
    ready_low = 1;
    if (tclk_pin) begin
      tclk_rst_n = 0;
      model.tclk_reset(cycle);
    end else begin
      lclk_rst_n = 0;
      lclk_reset_count++;
      model.lclk_reset(cycle);
      held_valid = 0;
      port_check = 0;
    end
    #(pulse_ns);
    ready_low = 0;
    rise_lclk = lclk_cycle;
    if (tclk_pin) begin
      tclk_rst_n = 1;
      model.tclk_reset_release(cycle);
    end else begin
      lclk_rst_n = 1;
      fork
        begin
          repeat (6) @(negedge lclk);
          port_check = 1;
        end
      join_none
    end
    for (int g = 0; g < 4; g++) ready_wait[g] = 24;
    if (offered_in_reset - offered < 4 * (reset_edges - edges)) stimulus_error("a link stops offering in the reset");

    // first transfer after the rise, for the log
    repeat (12) @(negedge lclk);
    first_after = 0;
    for (int g = 0; g < 4; g++) begin
      for (int i = 0; i < accept_lclk[g].size(); i++) begin
        if (accept_lclk[g][i] > rise_lclk && (first_after == 0 || accept_lclk[g][i] - rise_lclk < first_after))
          first_after = int'(accept_lclk[g][i] - rise_lclk);
      end
    end
    $display("short reset: %s fell %0.2f ns ahead of an lclk edge and %0.2f ns ahead of a tclk edge for %0.1f ns, %0d words offered at %0d lclk edges in reset, %0d taken, first taken at lclk edge %0d after the rise",
             pin, lead_ns, tclk_lead_ns, pulse_ns, offered_in_reset - offered, reset_edges - edges, taken_in_reset - taken, first_after);

    run_burst(4'hF);
  endtask

  // The pin falls at six phases of the lclk clock, and the first of them
  // lies between a tclk edge and the lclk edge that follows it, where the
  // pulse ends before the clear. The clocks drift apart by 2 ps an lclk
  // clock, so each trial first waits until that interval is wide enough.
  // The other phases keep 0.25 ns clear of every clock edge.
  task automatic short_resets(bit tclk_pin);
    real tclk_ns;
    real leads[6];
    tclk_ns = tclk_high_ns + tclk_low_ns;
    leads = '{0.0, 2.2, 4.6, 7.0, 9.4, 11.8};
    for (int g = 0; g < 4; g++) load_set(g, 17, 24'h028000, PATTERN_ANY);
    wait_quiet(4'hF);
    foreach (leads[i]) begin
      real lag;
      real lead;
      real tclk_lead;
      for (int tries = 0; tries < 400; tries++) begin
        realtime tclk_edge;
        @(posedge tclk);
        tclk_edge = $realtime;
        @(posedge lclk);
        lag = $realtime - tclk_edge;
        while (lag > tclk_ns) lag = lag - tclk_ns;
        if (lag >= 0.6) break;
      end
      if (lag < 0.6) stimulus_error("no tclk edge lies clear of the lclk edge after it");
      lead = (i == 0) ? lag / 2.0 : leads[i];
      if (i > 0 && (lead - lag < 0.25 && lag - lead < 0.25 || lead - lag - tclk_ns < 0.25 && lag + tclk_ns - lead < 0.25))
        lead = lead + 0.5;
      tclk_lead = lead - lag;
      while (tclk_lead > tclk_ns) tclk_lead = tclk_lead - tclk_ns;
      while (tclk_lead <= 0.0) tclk_lead = tclk_lead + tclk_ns;
      short_reset_trial(tclk_pin, lead, tclk_lead);
    end
    check_all_status();
  endtask

  // STATUS READS ACROSS A TCLK RESET
  // Group 0 is armed ahead of each read of its word, and the tclk reset
  // returns it to IDLE, so a snapshot taken before the reset differs from
  // one taken after it. The request is held for hold lclk clocks after the
  // acknowledge. The pin falls delay tclk clocks after the request rises, or
  // after the acknowledge is seen with from_ack, for 60 ns. The next read,
  // of the identification word, must return its own register.
  task automatic status_reset_trial(int hold, int delay, bit from_ack, output bit early);
    bit [31:0] word_before;
    bit [31:0] word_after;
    bit [31:0] mask;
    bit [31:0] data;
    bit        completed;
    bit        ack_first;
    longint    request_clock;
    longint    ack_clock;
    longint    fall_clock;
    send(0, vector_word(15, 32'hFFFF_FFFF));
    wait_armed(4'b0001);
    word_before = model.status('h20);
    mask = model.status_mask('h20);
    while (status_port_taken) @(negedge lclk);
    status_port_taken = 1;
    @(negedge lclk);
    status_addr = 6'h20;
    @(negedge lclk);
    status_req = 1;
    request_clock = cycle;
    ack_clock = -1;
    completed = 0;
    data = 0;
    fork
      begin
        if (from_ack) begin
          while (ack_clock < 0) @(negedge tclk);
          wait_until_clock(ack_clock + delay);
        end else begin
          wait_until_clock(request_clock + delay);
        end
        @(negedge tclk);
        #0.5;
        ack_first = ack_clock >= 0;
        fall_clock = cycle;
        ready_low = 1;
        tclk_rst_n = 0;
        model.tclk_reset(cycle);
        repeat (9) @(negedge tclk);
        #0.5;
        ready_low = 0;
        tclk_rst_n = 1;
        model.tclk_reset_release(cycle);
        for (int g = 0; g < 4; g++) ready_wait[g] = 24;
      end
      begin
        int waited;
        waited = 0;
        while (status_ack !== 1'b1 && waited < 100) begin
          @(negedge lclk);
          waited++;
        end
        completed = status_ack === 1'b1;
        ack_clock = cycle;
        data = status_data;
        repeat (hold) @(negedge lclk);
        status_req = 0;
        waited = 0;
        while (status_ack !== 1'b0 && waited < 100) begin
          @(negedge lclk);
          waited++;
        end
        if (status_ack !== 1'b0) fail("status_ack stays high after status_req falls");
      end
    join
    status_port_taken = 0;
    status_reads++;

    // a snapshot from before the reset or from after it
    word_after = model.status('h20);
    early = (data & mask) === (word_before & mask);
    if (!completed) fail($sformatf("status read of 0x20 across the tclk reset in clock %0d got no acknowledge", fall_clock));
    else if (!early && (data & mask) !== (word_after & mask))
      fail($sformatf("status 0x20 read across the tclk reset in clock %0d: 0x%08h, expected 0x%08h from before it or 0x%08h from after",
                     fall_clock, data, word_before & mask, word_after & mask));
    else if (ack_first && !early)
      fail($sformatf("status 0x20 acknowledged ahead of the tclk reset in clock %0d: 0x%08h, expected 0x%08h from before it",
                     fall_clock, data, word_before & mask));
    $display("status across reset: request in clock %0d held %0d lclk clocks after the acknowledge in %0d, tclk_rst_n fell in %0d: %s",
             request_clock, hold, ack_clock, fall_clock, choose(early, "snapshot from before the reset", "snapshot from after it"));
    status_read('h24, 1, data, completed);
  endtask

  // The request is held 1 to 6 lclk clocks after the acknowledge, with the
  // pin falling ahead of the acknowledge and then between the acknowledge
  // and the request's fall. Then it is held 12 lclk clocks, with the pin
  // falling from just after the request to well after the acknowledge. The
  // snapshot may change once along that sweep, from after the reset to
  // before it.
  task automatic status_reads_across_reset();
    bit early;
    int first_early;
    load_set(0, 15, 24'h030000, PATTERN_ANY);
    wait_quiet(4'b0001);
    for (int hold = 1; hold <= 6; hold++) begin
      status_reset_trial(hold, 2 + 2 * hold, 0, early);
      status_reset_trial(hold, hold, 1, early);
    end
    first_early = -1;
    for (int delay = 1; delay <= 40; delay += 3) begin
      status_reset_trial(12, delay, 0, early);
      if (early && first_early < 0) first_early = delay;
      if (!early && first_early >= 0)
        fail($sformatf("a snapshot from after the tclk reset %0d clocks after the request, but from before it at %0d clocks",
                       delay, first_early));
    end
    if (first_early <= 1) stimulus_error("the sweep of the tclk reset does not cross the snapshot");
  endtask

  // LCLK RESET AT A BURST'S END
  // Twelve vectors at period 3.0 and a closing NOP wait in each FIFO long
  // before the sync, so every vector is on time and the burst's end test
  // falls in clock T0 + 35. The lclk reset pin falls from 14 clocks ahead of
  // that clock to 3 after it, one clock later in each trial. The first six
  // vectors carry edges, and the others, whose pops the reset may cut, none.
  // A reset that reaches the group before the end test sets link_reset, one
  // after it sets nothing, and none sets underrun. The outcome may change
  // once along the sweep. A short burst follows each reset, and the group
  // word read as it arms settles the model's link_reset.
  localparam int END_SWEEP = 18;
  localparam int END_TEST = 35;

  task automatic queue_end_burst(int g);
    send(g, clear_word(0, 1));
    for (int n = 0; n < 12; n++) send(g, vector_word(16, (n < 6) ? random32() : 32'h0));
    send(g, nop_word());
  endtask

  task automatic link_reset_at_end();
    bit link_reset_seen[4][END_SWEEP];
    for (int g = 0; g < 4; g++) load_set(g, 16, 24'h030000, PATTERN_ANY);
    for (int g = 0; g < 4; g++) queue_end_burst(g);
    wait_quiet(4'hF);
    for (int trial = 0; trial < END_SWEEP; trial++) begin
      longint    first_clock;
      bit [39:0] offer[4];
      int        lead;
      lead = END_SWEEP - 4 - trial;
      wait_armed(4'hF);
      sync_burst(4'hF, first_clock);
      wait_until_clock(first_clock + END_TEST - lead);
      @(negedge tclk);
      #0.5;
      link_hold = 1;
      offer = '{default: 40'h0};
      lclk_reset_now(6, 4'b0000, offer, 0, 'h20);

      // a short burst, with the next trial's words behind it
      for (int g = 0; g < 4; g++) begin
        for (int n = 0; n < 3; n++) send(g, vector_word(16, random32()));
        send(g, nop_word());
        if (trial < END_SWEEP - 1) queue_end_burst(g);
      end
      for (int g = 0; g < 4; g++) begin
        bit [31:0] data;
        bit        completed;
        int        tries;
        tries = 0;
        data = 0;
        while (!data[3] && tries < 200) begin
          status_read('h20 + g, 0, data, completed);
          tries++;
        end
        if (!data[3]) fail($sformatf("group %0d never reads armed after the lclk reset", g));
        if (data[8])
          fail($sformatf("group %0d: sticky underrun after the lclk reset %0d clocks ahead of the burst's end test, word 0x%08h", g, lead, data));
        link_reset_seen[g][trial] = data[9];
        if (model.groups[g].link_doubt) model.settle_link_reset(g, data[9], cycle);
        else if (data[9] != model.groups[g].link_reset)
          fail($sformatf("group %0d: link_reset %b after the lclk reset %0d clocks ahead of the burst's end test, expected %b",
                         g, data[9], lead, model.groups[g].link_reset));
      end
      $display("lclk reset at a burst's end: %0d clocks ahead of the end test, link_reset %b %b %b %b", lead,
               link_reset_seen[0][trial], link_reset_seen[1][trial], link_reset_seen[2][trial], link_reset_seen[3][trial]);
      sync_burst(4'hF, first_clock);
      wait_quiet(4'hF);
    end

    // outcome against the position
    for (int g = 0; g < 4; g++) begin
      int last_set;
      last_set = -1;
      for (int trial = 0; trial < END_SWEEP; trial++) begin
        if (link_reset_seen[g][trial]) begin
          if (last_set != trial - 1)
            fail($sformatf("group %0d: link_reset with the reset %0d clocks ahead of the end test, none at %0d",
                           g, END_SWEEP - 4 - trial, END_SWEEP - 4 - (last_set + 1)));
          last_set = trial;
        end
      end
      if (last_set < 0 || last_set == END_SWEEP - 1)
        stimulus_error($sformatf("group %0d: the sweep does not cross the burst's end test", g));
    end
    check_all_status();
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
        else send(g, random_vector(0, 4, 1, random32() | 32'h1));
      end
      send(g, nop_word());
      first_edge_clock[g].delete();
    end
    wait_armed(4'hF);
    sync_burst(4'hF, first_clock);
    sync_lclk = lclk_cycle;
    fork
      wait_quiet(4'hF);
      reads_in_burst(4'hF, 8);
    join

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
      for (int n = 0; n < vectors[g]; n++) send(g, random_vector(0, 8, 1, random32()));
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
    check_status('h20, 'h20);

    // A sticky clear alone keeps the saturated counters, and the next
    // overflow sets bit 13 again with the counters held at 0xFFFF.
    send(0, clear_word(0, 1));
    wait_quiet(4'b0001);
    check_status('h00, 'h07);
    check_status('h20, 'h20);
    if (model.groups[0].overflowed) stimulus_error("the sticky clear leaves bit 13 of group 0 set");
    for (int n = 0; n < 20; n++) send(0, vector_word(40, 32'hFFFF_FFFF));
    send(0, nop_word());
    run_burst(4'b0001);
    if (!model.groups[0].overflowed || model.groups[0].overflows[0] != 16'hFFFF)
      stimulus_error("no overflow on the saturated counters of group 0");
    check_status('h00, 'h07);
    check_status('h20, 'h20);
    send(0, clear_word(1, 0));
    wait_quiet(4'b0001);
    check_status('h00, 'h07);
    check_status('h20, 'h20);
  endtask

  // STICKY OVERFLOW
  // Every round clears the counters and sticky bits of every group and then
  // overflows one channel in each group, each group on another channel, so
  // that every channel of every group sets its group's bit 13 once.
  task automatic overflow_channels(int round, bit [3:0] mask, int vectors);
    for (int g = 0; g < 4; g++) begin
      if (mask[g]) begin
        int c;
        c = (round + g) % CHANNELS;
        for (int n = 0; n < vectors; n++) send(g, vector_word(60, 32'hF << (4 * c)));
        send(g, nop_word());
      end
    end
  endtask

  task automatic check_overflowed(int round, bit [3:0] mask);
    for (int g = 0; g < 4; g++) begin
      if (mask[g] && (!model.groups[g].overflowed || model.groups[g].overflows[(round + g) % CHANNELS] == 0))
        stimulus_error($sformatf("round %0d: channel %0d of group %0d does not overflow", round, (round + g) % CHANNELS, g));
    end
  endtask

  task automatic test_overflow_sticky();
    longint    first_clock;
    bit [39:0] offer[4];
    bit [31:0] data;

    // set 60 overflows at period 2.0, set 61 runs at period 200
    for (int g = 0; g < 4; g++) begin
      send(g, mode_word(0, 8'hFF));
      send(g, mode_word(1, 8'h0F));
      send(g, period_word(60, 24'h020000));
      send(g, period_word(61, 24'hC80000));
      for (int c = 0; c < MAX_CHANNELS; c++) begin
        for (int e = 0; e < TYPES; e++) begin
          send(g, offset_word(c, 60, e, 16'hF000));
          send(g, offset_word(c, 61, e, 16'h0000));
        end
      end
    end
    wait_quiet(4'hF);

    // every channel of every group
    for (int round = 0; round < CHANNELS; round++) begin
      for (int g = 0; g < 4; g++) send(g, clear_word(1, 1));
      wait_quiet(4'hF);
      check_status('h20, 'h23);
      overflow_channels(round, 4'hF, 10);
      run_burst(4'hF);
      check_overflowed(round, 4'hF);
      check_status('h00, 'h23);
    end

    // counters alone keep bit 13, sticky bits alone clear it
    for (int g = 0; g < 4; g++) send(g, clear_word(1, 0));
    wait_quiet(4'hF);
    check_status('h00, 'h23);
    for (int g = 0; g < 4; g++) send(g, clear_word(0, 1));
    wait_quiet(4'hF);
    check_status('h20, 'h23);

    // lclk reset alone with group 0 in RUN at period 200, after overflows of
    // groups 1 and 2, and a read of group 1 in the first cycle after it
    overflow_channels(1, 4'b0110, 20);
    run_burst(4'b0110);
    check_overflowed(1, 4'b0110);
    check_status('h00, 'h23);
    for (int n = 0; n < 8; n++) send(0, vector_word(61, 32'hFFFF_FFFF));
    send(0, nop_word());
    wait_armed(4'b0001);
    sync_burst(4'b0001, first_clock);
    wait_until_clock(first_clock + 3 * 200 + 2);
    offer = '{default: 40'h0};
    lclk_reset(6, 4'b0000, offer, 1, 'h21);
    wait_burst_end(4'hF);
    wait_quiet(4'hF);
    check_status('h00, 'h23);
    if (!model.groups[1].overflowed || !model.groups[2].overflowed) stimulus_error("bit 13 of groups 1 and 2 lost in the link reset");

    // tclk reset alone in mid-burst, with overflows in every group, and a
    // read of group 2 across it
    overflow_channels(2, 4'hF, 200);
    wait_armed(4'hF);
    sync_burst(4'hF, first_clock);
    wait_until_clock(first_clock + 150);
    tclk_reset(10, 4'b0000, offer, 1, 'h22, data);
    if ((data & model.status_mask('h22)) !== (32'h0FFF_0000 & model.status_mask('h22)))
      fail($sformatf("group 2 word read across the tclk reset: 0x%08h", data));
    wait_quiet(4'hF);
    check_status('h00, 'h23);

    // the bit sets again after the reset
    overflow_channels(3, 4'hF, 10);
    run_burst(4'hF);
    check_overflowed(3, 4'hF);
    check_status('h20, 'h23);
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
      for (int n = 0; n < 12; n++) send(g, random_vector(5, 2, 1, random32()));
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
    for (int n = 0; n < 6; n++) send(2, random_vector(7, 2, -2, random32()));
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
      for (int n = 0; n < 10; n++) send(g, random_vector(12, 2, 1, random32()));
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
    check_revision();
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

    // revision word in the first cycle after a link reset with every group idle
    lclk_reset(6, 4'b0000, offer, 1, 'h28);
    check_revision();

    // a read whose acknowledge is on its way as the pin falls
    for (int delay = 7; delay <= 12; delay++) begin
      fork
        begin
          bit [31:0] data;
          bit        completed;
          status_read('h28, 1, data, completed);
        end
      join_none
      link_hold = 1;
      repeat (delay) @(negedge lclk);
      lclk_reset_now(6, 4'b0000, offer, 0, 0);
      wait_quiet(4'hF);
    end
    check_revision();

    link_stop_armed();
    link_reset_at_end();
    short_resets(0);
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
      for (int n = 0; n < 300; n++) send(g, random_vector(10, 2, 1, (random_below(2) == 0) ? 32'hFFFF_FFFF : random32()));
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
    check_revision();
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

    // revision word read across a tclk reset with every group idle
    tclk_reset(10, 4'b0000, offer, 1, 'h28, data);
    if (data !== REVISION) fail($sformatf("revision word read across the tclk reset: 0x%08h", data));
    check_revision();

    link_stop_in_run();
    status_reads_across_reset();
    short_resets(1);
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
      for (int n = 0; n < 30; n++) send(g, random_vector(30, 2, 1, random32()));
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
          int        count;
          bit        sticky_bits;
          bit [31:0] address;
          bit [31:0] data;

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
          for (int n = 0; n < count; n++) send(g, random_vector(0, 8, 1, random32()));
          case (random_below(5))
            0: begin
              sticky_bits = random_below(2);
              send(g, clear_word(random_below(2), sticky_bits));
            end
            1: begin
              int opcode;
              opcode = 5 + random_below(3);
              data = random32();
              address = random32();
              if (opcode == MEMTEST_OPCODE) data[g] = 1'b0;
              send(g, config_word(opcode, 12'(address), 24'(data)));
            end
            2: begin
              data = random32();
              send(g, period_word(random_below(8), 24'(data) & 24'h01FFFF));
            end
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
        for (int r = 0; r < 3; r++) status_read(random_below('h40), 0, data, completed);
        wait_quiet(4'hF);
      end
    end
    bubble_percent = 0;
    check_status('h00, 'h3F);
  endtask

  // MEMORY TEST

  task automatic wait_session_running(int mask);
    int waited;
    waited = 0;
    while (model.session_mask != mask) begin
      @(negedge tclk);
      waited++;
      if (waited > 400000) begin
        fail($sformatf("no session for mask %b starts", 4'(mask)));
        finish_run();
      end
    end
  endtask

  task automatic wait_released(bit [3:0] mask);
    int  waited;
    bit  held;
    waited = 0;
    held = 1;
    while (held) begin
      @(negedge tclk);
      held = 0;
      for (int g = 0; g < 4; g++) begin
        if (mask[g] && model.groups[g].held) held = 1;
      end
      waited++;
      if (waited > 400000) begin
        fail($sformatf("groups %b are never released", mask));
        finish_run();
      end
    end
  endtask

  // A session holds every FIFO of its mask, and no group takes a word from
  // the last MEMTEST pop to the release. When the FIFOs are full at that pop,
  // it makes room for one word in each, and the release for the next, with
  // the same latency to link_ready. The two accepts are therefore
  // SESSION_RELEASE clocks apart, give or take the lclk phase.
  task automatic check_hold(bit [3:0] mask, int first_index[4]);
    longint room[4];
    longint release_clock[4];
    longint last_room;
    last_room = -1;
    for (int g = 0; g < 4; g++) begin
      room[g] = -1;
      release_clock[g] = -1;
      if (mask[g]) begin
        longint gap;
        int     found;
        gap = 0;
        found = -1;
        for (int i = first_index[g]; i + 1 < accept_clock[g].size(); i++) begin
          if (accept_clock[g][i + 1] - accept_clock[g][i] > gap) begin
            gap = accept_clock[g][i + 1] - accept_clock[g][i];
            found = i;
          end
        end
        if (found <= first_index[g]) begin
          stimulus_error($sformatf("group %0d: no hold in its link traffic", g));
        end else begin
          if (accept_clock[g][found] - accept_clock[g][found - 1] < 16)
            stimulus_error($sformatf("group %0d: FIFO not full ahead of its MEMTEST pop", g));
          room[g] = accept_clock[g][found];
          release_clock[g] = accept_clock[g][found + 1];
          if (room[g] > last_room) last_room = room[g];
        end
      end
    end
    for (int g = 0; g < 4; g++) begin
      if (mask[g] && release_clock[g] >= 0) begin
        longint held_clocks;
        held_clocks = release_clock[g] - last_room;
        $display("memtest: group %0d accepted a word %0d clocks after the last MEMTEST pop made room", g, held_clocks);
        if (held_clocks < SESSION_RELEASE - 3 || held_clocks > SESSION_RELEASE + RELEASE_SLACK + 3)
          fail($sformatf("group %0d held its FIFO for %0d clocks after the last MEMTEST pop, %0d expected",
                         g, held_clocks, SESSION_RELEASE));
      end
    end
  endtask

  task automatic test_memtest();
    longint first_clock;
    int     first_index[4];

    // a mask without the group's own bit
    send(3, config_word(MEMTEST_OPCODE, 12'hFFF, 24'hABCDE6));
    for (int g = 0; g < 4; g++) begin
      load_set(g, 0, 24'h080000, PATTERN_ANY);
      load_set(g, 1, 24'h02A000 + 24'(g) * 24'h001111, PATTERN_MIXED);
    end
    wait_quiet(4'hF);
    check_status('h20, 'h27);

    // Every group asks for mask 0xF behind a running burst, with its FIFO
    // full behind the packet. Groups 0 and 2 rewrite their tables first, and
    // groups 1 and 3 run straight on the tested tables.
    for (int g = 0; g < 4; g++) begin
      for (int n = 0; n < 40; n++) send(g, vector_word(0, random32()));
      first_index[g] = accept_clock[g].size() + 40;
      send(g, memtest_word(4'hF));
    end
    send(0, period_word(2, 24'h02C000));
    for (int c = 0; c < MAX_CHANNELS; c++) begin
      for (int e = 0; e < TYPES; e++) send(0, offset_word(c, 2, e, table_offset(PATTERN_WORK, 0, c, 2, e)));
    end
    for (int n = 0; n < 30; n++) send(0, vector_word(2, random32()));
    for (int n = 0; n < 30; n++) send(1, vector_word(n % 2, random32()));
    send(2, mode_word(1, 8'h0B));
    load_set(2, 2, 24'h031234, PATTERN_HIGH);
    for (int n = 0; n < 30; n++) send(2, vector_word(2, 32'hFFFF_FFFF));
    send(2, mode_word(1, 8'h0F));
    for (int n = 0; n < 30; n++) send(3, vector_word(1, random32()));
    for (int g = 0; g < 4; g++) send(g, nop_word());
    wait_armed(4'hF);
    sync_burst(4'hF, first_clock);

    // reads in the session, which is also the power window of the test
    wait_session_running(4'hF);
    wait_clocks(MEMTEST_SPAN);
    $display("FIGURE memtest_start_ns %0d", longint'($realtime));
    wait_clocks(SETTLE_SPAN);
    check_status('h20, 'h28);
    wait_until_clock(model.session_x + SESSION_RELEASE / 2);
    check_status('h24, 'h28);
    wait_until_clock(model.session_x + SESSION_RELEASE - 150);
    $display("FIGURE memtest_end_ns %0d", longint'($realtime));
    check_status('h25, 'h27);

    // the waiting words run after the release
    wait_released(4'hF);
    wait_armed(4'hF);
    sync_burst(4'hF, first_clock);
    wait_quiet(4'hF);
    check_hold(4'hF, first_index);
    check_all_status();
    check_status('h25, 'h27);

    // Groups 0 and 2 ask alone while groups 1 and 3 run. No period macro is
    // tested, so groups 0 and 2 keep their periods and lose their offsets.
    for (int g = 0; g < 4; g++) load_set(g, 3, 24'h030000 + 24'(g) * 24'h000123, PATTERN_ANY);
    send(1, config_word(MEMTEST_OPCODE, 12'h000, 24'hFFFFF5));
    wait_quiet(4'hF);
    for (int g = 1; g < 4; g += 2) begin
      for (int n = 0; n < 7800; n++) send(g, vector_word(3, random32()));
      send(g, nop_word());
    end
    wait_armed(4'b1010);
    sync_burst(4'b1010, first_clock);
    wait_clocks(200);
    for (int g = 0; g < 4; g += 2) begin
      send(g, memtest_word(4'b0101));
      for (int n = 0; n < 20; n++) send(g, vector_word(3, random32()));
      send(g, nop_word());
    end
    wait_session_running(4'b0101);
    wait_clocks(SETTLE_SPAN);
    check_status('h20, 'h27);
    wait_released(4'b0101);
    wait_armed(4'b0101);
    sync_burst(4'b0101, first_clock);
    wait_quiet(4'hF);
    check_all_status();
    check_status('h25, 'h27);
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
    request_at_edge = 0;
    ack_at_edge = 0;
    ack_rises = 0;
    stop_failed = 0;
    reset_edges = 0;
    offered_in_reset = 0;
    taken_in_reset = 0;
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
    void'($value$plusargs("report_limit=%d", report_limit));
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = mix(seed + 32'h9E37_79B9) | 32'h1;
    bubble_state = mix(seed + 32'h7F4A_7C15) | 32'h1;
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

    begin
      string name;
      int    first;
      first = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name.getc(i) == ",") begin
          name = test_name.substr(first, i - 1);
          if (first > 0) begin
            wait_quiet(4'hF);
            wait_clocks(40);
            reset_all(0);
          end
          run_test(name);
          first = i + 1;
        end
      end
    end
    wait_quiet(4'hF);
    wait_clocks(40);
`ifdef TG_BENCH_PROBES
    probe_final();
`endif
    finish_run();
  end

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "coprime": test_coprime();
      "overflow": begin
        test_overflow();
        test_overflow_sticky();
      end
      "config_then_run": test_config_then_run();
      "underrun": test_underrun();
      "lclk_reset": test_lclk_reset();
      "tclk_reset": test_tclk_reset();
      "rounding": test_rounding();
      "status": test_status();
      "idle_wake": test_idle_wake();
      "sync_rules": test_sync_rules();
      "random": test_random();
      "memtest": test_memtest();
`ifdef TG_BENCH_PROBES
      "clock_gate": test_clock_gate();
      "period_clamped": test_period_clamped();
`endif
`ifdef TG_BENCH_MEMORY
      "memtest_fault": test_memtest_fault();
      "memtest_rules": test_memtest_rules();
      "memtest_tclk_reset": test_memtest_tclk_reset();
      "memtest_lclk_reset": test_memtest_lclk_reset();
      "memtest_lclk_reset_edge": test_memtest_lclk_reset_edge();
`endif
      default: stimulus_error($sformatf("unknown test %s", name));
    endcase
  endtask

endmodule
