// Lockstep of the current tile against release 1.0.1's tile.
`ifndef LOCKSTEP_CHANNELS
`define LOCKSTEP_CHANNELS 8
`endif

module tile_lockstep_tb;

  localparam int CHANNELS = `LOCKSTEP_CHANNELS;
  localparam int PAIRS = (CHANNELS + 1) / 2;
  localparam int FIFO_DEPTH = 16;
  localparam int MISMATCH_LIMIT = 10;
  localparam logic [23:0] PERIOD_MIN = 24'h020000;

  // GROUP STATES
  localparam int IDLE = 0;
  localparam int ARMED = 1;
  localparam int RUN = 2;
  localparam int DRAIN = 3;
  localparam int DISCARD = 4;
  localparam int STATES = 5;

  // LINK OPCODES
  localparam logic [2:0] NOP = 3'd0;
  localparam logic [2:0] OFFSET = 3'd1;
  localparam logic [2:0] PERIOD = 3'd2;
  localparam logic [2:0] MODE = 3'd3;
  localparam logic [2:0] CLEAR = 3'd4;

  // TRAFFIC PHASES
  // DENSE runs period 2.0 with offsets near the maximum from a few timing
  // sets, SHORT sends many packets between short bursts, QUIET lets the
  // stream stop, and SWEEP changes the status select in every clock.
  typedef enum int {DENSE, MIXED, SLOW, SHORT, QUIET, SWEEP} phase_t;

  localparam int PHASES = 6;

  // CLOCK
  logic tclk = 1'b0;

  always #3.333 tclk = !tclk;

  // TILE INPUTS
  logic                  rst_n;
  logic                  link_rst;
  logic                  wake;
  logic                  pf_valid;
  logic [6:0]            pf_set;
  logic [4*CHANNELS-1:0] pf_control;
  logic [23:0]           pf_period;
  logic                  pf_end;
  logic                  burst_start;
  logic [64*PAIRS-1:0]   offset_data;
  logic                  cfg_valid;
  logic [1:0]            cfg_op;
  logic [7:0]            cfg_data;
  logic [3:0]            status_sel;

  // TILE OUTPUTS
  logic                   reference_pf_taken;
  logic                   reference_rd_valid;
  logic [6:0]             reference_rd_set;
  logic [31:0]            reference_status_word;
  logic [2:0]             reference_state;
  logic                   reference_busy;
  logic [1:0]             reference_sticky;
  logic [4*CHANNELS-1:0]  reference_edge_valid;
  logic [40*CHANNELS-1:0] reference_edge_fine;
  logic [5:0]             reference_scan_out;

  logic                   current_pf_taken;
  logic                   current_rd_valid;
  logic [6:0]             current_rd_set;
  logic [31:0]            current_status_word;
  logic [2:0]             current_state;
  logic                   current_busy;
  logic [1:0]             current_sticky;
  logic [4*CHANNELS-1:0]  current_edge_valid;
  logic [40*CHANNELS-1:0] current_edge_fine;
  logic [5:0]             current_scan_out;

  // TILES
  old_tg_tile #(
    .CHANNELS (CHANNELS)
  ) u_reference (
    .tclk        (tclk),
    .rst_n       (rst_n),
    .link_rst    (link_rst),
    .wake        (wake),
    .pf_valid    (pf_valid),
    .pf_set      (pf_set),
    .pf_control  (pf_control),
    .pf_period   (pf_period),
    .pf_end      (pf_end),
    .pf_taken    (reference_pf_taken),
    .burst_start (burst_start),
    .rd_valid    (reference_rd_valid),
    .rd_set      (reference_rd_set),
    .offset_data (offset_data),
    .cfg_valid   (cfg_valid),
    .cfg_op      (cfg_op),
    .cfg_data    (cfg_data),
    .status_sel  (status_sel),
    .status_word (reference_status_word),
    .state       (reference_state),
    .busy        (reference_busy),
    .sticky      (reference_sticky),
    .edge_valid  (reference_edge_valid),
    .edge_fine   (reference_edge_fine),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (6'b0),
    .scan_out    (reference_scan_out)
  );

  tg_tile #(
    .CHANNELS (CHANNELS)
  ) u_current (
    .tclk        (tclk),
    .rst_n       (rst_n),
    .link_rst    (link_rst),
    .wake        (wake),
    .pf_valid    (pf_valid),
    .pf_set      (pf_set),
    .pf_control  (pf_control),
    .pf_period   (pf_period),
    .pf_end      (pf_end),
    .pf_taken    (current_pf_taken),
    .burst_start (burst_start),
    .rd_valid    (current_rd_valid),
    .rd_set      (current_rd_set),
    .offset_data (offset_data),
    .cfg_valid   (cfg_valid),
    .cfg_op      (cfg_op),
    .cfg_data    (cfg_data),
    .status_sel  (status_sel),
    .status_word (current_status_word),
    .state       (current_state),
    .busy        (current_busy),
    .sticky      (current_sticky),
    .edge_valid  (current_edge_valid),
    .edge_fine   (current_edge_fine),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (6'b0),
    .scan_out    (current_scan_out)
  );

  // COUNTS
  longint edges;
  longint collisions;
  longint overflows;
  longint gated_clocks;
  int     longest_gate;
  int     gate_run;
  int     mismatches;
  int     state_clocks    [STATES];
  int     tclk_resets_in  [STATES];
  int     link_resets_in  [STATES];
  int     bursts;
  int     discards;
  int     taken;
  int     first_clock_accesses;
  int     phase_clocks    [PHASES];
  bit     gated_edge;

  // Release 1.0.1 counts every channel's events in its insertion clock, on
  // the edge that hands them to the counters.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_events
    always @(posedge u_reference.clock) begin
      collisions += u_reference.g_channel[c].collision_events;
      overflows += u_reference.g_channel[c].overflow_events;
    end
  end

  always @(posedge u_current.clock) begin
    gated_edge = 1'b1;
  end

  // STICKY OVERFLOW BIT
  // Release 1.0.1 has no bit 13 in its group word. The bit that the current
  // tile must show is followed on release 1.0.1's counters, sticky clear and
  // select register, whose names never change.
  logic [CHANNELS-1:0] adding;
  logic                overflow;
  logic                group_word;
  logic                word_bit;
  longint              overflow_clocks;     // clocks with bit 13 set in the group word on status_word
  int                  clears_met;          // sticky clears at an edge that adds an overflow
  int                  clears_during_run;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_adding
    assign adding[c] = |u_reference.g_channel[c].u_counters.overflow_pending;
  end

  lockstep_overflow_mirror #(
    .CHANNELS (CHANNELS)
  ) u_mirror (
    .clock        (u_reference.clock),
    .rst_n        (rst_n),
    .select       (u_reference.status_sel_q),
    .clear_sticky (u_reference.clear_sticky),
    .adding       (adding),
    .overflow     (overflow),
    .group_word   (group_word),
    .word_bit     (word_bit)
  );

  always @(posedge u_reference.clock) begin
    if (rst_n && u_reference.clear_sticky && |adding) clears_met++;
  end

  // LINK WORDS
  typedef struct {
    bit                  packet;
    bit [2:0]            opcode;
    bit [6:0]            set;
    bit [4*CHANNELS-1:0] control;
    bit                  select;       // mode register 1 rather than 0
    bit [7:0]            data;
    bit [2:0]            channel;
    bit [1:0]            edge_type;
    bit [23:0]           value;
  } word_t;

  // TOP MODEL
  // The registers that face the tile follow the group slice: each clock
  // computes the next clock's values from this clock's tile outputs.
  typedef struct {
    bit                  rst_n;
    bit                  link_rst;
    bit                  wake;
    bit                  pf_valid;
    bit [6:0]            pf_set;
    bit [4*CHANNELS-1:0] pf_control;
    bit [23:0]           pf_period;
    bit                  pf_end;
    bit                  burst_start;
    bit [64*PAIRS-1:0]   offset_data;
    bit                  cfg_valid;
    bit [1:0]            cfg_op;
    bit [7:0]            cfg_data;
    bit [3:0]            status_sel;
  } ports_t;

  ports_t   top;
  word_t    fifo [$];
  bit       own_slot;
  int       prefetch_count;          // from the FIFO pop to the tile's pop
  bit [2:0] flight_valid;
  word_t    flight [3];
  int       tile_queued;             // pushed to the tile and not yet taken
  bit       held;
  word_t    held_word;
  bit       tile_idle;
  bit [1:0] wake_age;
  bit       sync_pulse;
  bit       centre_pulse;
  int       status_wait;
  bit       link_reset_in;           // lclk reset as seen in tclk
  int       tclk_reset_left;
  int       link_reset_left;
  int       extra_wake_left;
  bit       push_after_reset;
  int       idle_with_vectors;

  // TIMING SET TABLES
  bit [23:0] period_table [128];
  bit [15:0] offset_table [128][CHANNELS][4];

  // Offset words due at the tile's north edge, by clock modulo 8.
  bit       offset_due     [8];
  bit [6:0] offset_due_set [8];
  bit       offset_due_odd [8];

  // SEQUENCER
  phase_t   phase;
  int       phase_left;
  bit [6:0] pool [$];
  int       vectors_left;
  int       packets_left;
  int       stall_left;
  bit       dense_start;
  int       sync_countdown;
  int       since_sync;
  bit       junk_data;

  // RESET PLAN
  // Resets come in turns: each turn waits for one state and one kind of
  // reset, so that both resets meet every state.
  int reset_gap;
  int reset_target;                  // state + STATES for the link reset
  int reset_wait;

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic bit one_in(int count);
    return $urandom_range(count - 1) == 0;
  endfunction

  function automatic int pick(int low, int high);
    return low + $urandom_range(high - low);
  endfunction

  // STIMULUS VALUES
  function automatic bit [23:0] random_period(phase_t style);
    case (style)
      DENSE: return chance(80) ? PERIOD_MIN : PERIOD_MIN + 24'($urandom_range(24'h00FFFF));
      MIXED, SWEEP: return chance(30) ? PERIOD_MIN : PERIOD_MIN + 24'($urandom_range(24'h040000));
      SLOW: return chance(5) ? 24'($urandom_range(24'hFFFFFF, 24'h800000)) : PERIOD_MIN + 24'($urandom_range(24'h1E0000));
      default: return chance(50) ? PERIOD_MIN + 24'($urandom_range(24'h0FFFF)) : 24'($urandom_range(24'hFFFFFF, PERIOD_MIN));
    endcase
  endfunction

  function automatic bit [15:0] random_offset();
    case ($urandom_range(5))
      0: return 16'($urandom);
      1: return 16'hE000 | 16'($urandom_range(16'h1FFF));
      2: return 16'($urandom_range(15)) << 12;
      3: return chance(50) ? 16'hFFFF : 16'($urandom_range(16'hFFFF, 16'hFFC0));
      4: return 16'($urandom_range(16'h0FFF));
      default: return 16'hF000 | 16'($urandom_range(16'h0FFF));
    endcase
  endfunction

  function automatic bit [64*PAIRS-1:0] random_offset_words();
    bit [64*PAIRS-1:0] words;
    for (int lane = 0; lane < 4 * PAIRS; lane++) begin
      words[16*lane +: 16] = random_offset();
    end
    return words;
  endfunction

  function automatic bit [4*CHANNELS-1:0] random_control();
    bit [4*CHANNELS-1:0] control;
    if ((phase == DENSE && chance(80)) || chance(10)) begin
      return '1;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      control[4*c +: 4] = chance(20) ? 4'hF : 4'($urandom);
    end
    return control;
  endfunction

  function automatic word_t new_vector();
    word_t word;
    word.packet = 1'b0;
    word.set = pool[$urandom_range(pool.size() - 1)];
    word.control = random_control();
    return word;
  endfunction

  function automatic word_t new_packet(bit [2:0] opcode);
    word_t word;
    word.packet = 1'b1;
    word.opcode = opcode;
    word.set = pool[$urandom_range(pool.size() - 1)];
    word.select = $urandom_range(1);
    word.data = 8'($urandom);
    word.channel = 3'($urandom_range(CHANNELS - 1));
    word.edge_type = 2'($urandom);
    case (opcode)
      OFFSET: word.value = 24'(random_offset());
      PERIOD: word.value = chance(3) ? 24'($urandom_range(24'h01FFFF)) : random_period(phase);
      MODE: begin
        if (word.select) begin
          word.data[3:0] = chance(70) ? 4'hF : 4'($urandom);
        end else begin
          word.data = chance(70) ? 8'hFF : 8'($urandom);
        end
      end
      CLEAR: word.data[1:0] = 2'($urandom_range(3, 1));
      default: ;
    endcase
    return word;
  endfunction

  function automatic word_t random_packet();
    case ($urandom_range(9))
      0, 1: return new_packet(NOP);
      2, 3: return new_packet(OFFSET);
      4, 5: return new_packet(PERIOD);
      6, 7: return new_packet(MODE);
      8: return new_packet(CLEAR);
      default: return new_packet(3'($urandom_range(7, 5)));
    endcase
  endfunction

  function automatic word_t enable_all(bit select);
    word_t word;
    word = new_packet(MODE);
    word.select = select;
    word.data = 8'hFF;
    return word;
  endfunction

  // PHASES
  // A new phase draws its own pool of timing sets. The dense pool holds a
  // set and copies of it whose offsets are two clocks shorter, so that
  // vectors at period 2.0 collide.
  task automatic start_phase();
    bit [6:0] first;
    int       sets;
    case ($urandom_range(19))
      0, 1, 2, 3, 4, 5: phase = DENSE;
      6, 7, 8: phase = MIXED;
      9, 10: phase = SLOW;
      11, 12, 13: phase = SHORT;
      14, 15: phase = QUIET;
      default: phase = SWEEP;
    endcase
    phase_left = phase == QUIET ? pick(2000, 8000) : pick(2000, 9000);
    junk_data = chance(50);
    pool.delete();
    first = 7'($urandom);
    sets = phase == DENSE ? pick(2, 3) : pick(1, 8);
    if (phase == DENSE) begin
      for (int k = 0; k < sets; k++) begin
        pool.push_back(first + 7'(k));
        period_table[first + 7'(k)] = random_period(DENSE);
        for (int c = 0; c < CHANNELS; c++) begin
          for (int e = 0; e < 4; e++) begin
            if (k == 0) begin
              offset_table[first][c][e] = 16'hE000 | 16'($urandom_range(16'h1FFF));
            end else begin
              offset_table[first + 7'(k)][c][e] = offset_table[first][c][e] - 16'(k * 16'h2000);
            end
          end
        end
      end
      dense_start = 1'b1;
    end else begin
      for (int k = 0; k < sets; k++) begin
        pool.push_back(7'($urandom));
        period_table[pool[k]] = random_period(phase);
        for (int c = 0; c < CHANNELS; c++) begin
          for (int e = 0; e < 4; e++) begin
            offset_table[pool[k]][c][e] = random_offset();
          end
        end
      end
    end
    if (phase != QUIET && vectors_left == 0 && packets_left == 0) begin
      packets_left = 1;
    end
  endtask

  function automatic int session_vectors();
    case (phase)
      DENSE: return pick(50, 600);
      MIXED, SWEEP: return pick(1, 120);
      SLOW: return pick(1, 30);
      default: return pick(0, 4);
    endcase
  endfunction

  function automatic int session_packets();
    return phase == SHORT ? pick(1, 6) : pick(1, 2);
  endfunction

  function automatic int arrival_percent();
    case (phase)
      DENSE: return 100;
      MIXED, SWEEP: return 70;
      SLOW: return 15;
      SHORT: return 60;
      default: return 40;
    endcase
  endfunction

  // The sequencer ends every burst with a packet and starts the next one
  // after its packets, except in QUIET, where the stream stops after them.
  // A stall inside a burst lets the FIFO run dry, which ends the burst as an
  // underrun and discards the rest of it.
  task automatic sequencer_clock();
    if (stall_left > 0) begin
      stall_left--;
      return;
    end
    if (phase != DENSE && vectors_left > 0 && one_in(250)) begin
      stall_left = pick(10, 300);
      return;
    end
    if (fifo.size() >= FIFO_DEPTH - 1 || !chance(arrival_percent())) begin
      return;
    end
    if (packets_left > 0) begin
      if (dense_start) begin
        fifo.push_back(enable_all(1'b0));
        fifo.push_back(enable_all(1'b1));
        dense_start = 1'b0;
      end else begin
        fifo.push_back(random_packet());
      end
      packets_left--;
      if (packets_left == 0 && phase != QUIET) begin
        vectors_left = session_vectors();
        if (vectors_left == 0) begin
          packets_left = session_packets();
        end
      end
    end else if (vectors_left > 0) begin
      fifo.push_back(new_vector());
      vectors_left--;
      if (vectors_left == 0) begin
        packets_left = session_packets();
      end
    end
  endtask

  // RESETS
  // Pulses are at least 8 clocks for rst_n and 7 for link_rst. Now and then
  // a link reset outlasts a tclk reset and leaves the short tail at link_rst
  // that the top can give.
  task automatic plan_resets(int state_now);
    if (tclk_reset_left > 0 || link_reset_left > 0 || !top.rst_n || link_reset_in || top.link_rst) begin
      if (tclk_reset_left == 0 && link_reset_left > 0 && one_in(200)) begin
        tclk_reset_left = pick(8, 20);
      end
      return;
    end
    if (reset_gap > 0) begin
      reset_gap--;
      return;
    end
    reset_wait++;
    if (reset_wait > 20000) begin
      reset_target = $urandom_range(2 * STATES - 1);
      reset_wait = 0;
    end
    if (reset_target % STATES != state_now || !chance(20)) begin
      return;
    end
    if (reset_target < STATES) begin
      tclk_reset_left = chance(90) ? pick(8, 16) : pick(17, 120);
      if (chance(10)) begin
        link_reset_left = tclk_reset_left + pick(-4, 3);
      end
    end else begin
      link_reset_left = chance(90) ? pick(7, 16) : pick(17, 120);
    end
    reset_target = (reset_target + pick(1, 2 * STATES - 1)) % (2 * STATES);
    reset_gap = pick(200, 2500);
    reset_wait = 0;
  endtask

  task automatic clear_prefetch();
    fifo.delete();
    prefetch_count = 0;
    flight_valid = '0;
    tile_queued = 0;
    held = 1'b0;
    status_wait = 0;
    vectors_left = 0;
    stall_left = 0;
    packets_left = phase == QUIET ? 0 : 1;
    dense_start = phase == DENSE;
  endtask

  // ONE CLOCK OF THE TOP
  task automatic top_clock(int state_now, bit taken_now, bit read_valid, bit [6:0] read_set, int clock);
    ports_t next;
    bit     tclk_reset;
    bit     link_reset;
    bit     slice_reset;
    bit     prefetch_reset;
    bit     head_valid;
    bit     head_packet;
    word_t  head;
    bit     room;
    bit     pop;
    bit     arrival;
    bit     tile_room;
    bit     push;
    bit     execute;
    bit     new_sync;
    bit     prefetch_idle;
    bit     burst_pending;
    bit     status_pending;
    int     slot;

    next = top;

    plan_resets(state_now);
    tclk_reset = tclk_reset_left > 0;
    link_reset = link_reset_left > 0;
    if (tclk_reset) begin
      tclk_reset_left--;
    end
    if (link_reset) begin
      link_reset_left--;
    end
    next.rst_n = !tclk_reset;

    // Both reset synchronizers release just after an edge, so the slice's
    // registers still hold their reset values in the first clock after.
    slice_reset = tclk_reset || !top.rst_n;
    prefetch_reset = slice_reset || link_reset || link_reset_in;

    // FIFO HEAD
    head_valid = fifo.size() != 0;
    if (head_valid) begin
      head = fifo[0];
    end
    head_packet = head_valid && head.packet;

    // PREFETCH
    prefetch_idle = prefetch_count == 0;
    burst_pending = sync_pulse || centre_pulse;
    status_pending = status_wait > 0;
    room = prefetch_count != 5 || taken_now;
    pop = head_valid && !head.packet && own_slot && room;
    arrival = flight_valid[2];
    tile_room = tile_queued != 4 || taken_now;
    push = tile_room && (held || arrival);

    next.pf_valid = push;
    next.pf_end = head_packet && flight_valid == 3'b0 && !held && !top.pf_valid;
    if (held || arrival) begin
      word_t entry;
      entry = held ? held_word : flight[2];
      next.pf_set = entry.set;
      next.pf_control = entry.control;
      next.pf_period = period_table[entry.set];
    end else if (junk_data) begin
      next.pf_set = 7'($urandom);
      next.pf_control = (4 * CHANNELS)'({$urandom, $urandom});
      next.pf_period = 24'($urandom);
    end
    if (arrival) begin
      held_word = flight[2];
    end
    held = (arrival && !tile_room) || (held && (arrival || !tile_room));
    prefetch_count += int'(pop) - int'(taken_now);
    tile_queued += int'(push) - int'(taken_now);
    flight[2] = flight[1];
    flight[1] = flight[0];
    if (pop) begin
      flight[0] = head;
    end
    flight_valid = {flight_valid[1:0], pop};

    // PACKET DECODER
    execute = head_packet && tile_idle && prefetch_idle && top.wake && &wake_age
              && (head.opcode != PERIOD || head.value[23:17] == 7'd0 || own_slot);
    next.cfg_valid = execute && (head.opcode == MODE || head.opcode == CLEAR);

    // Sticky clears in dense bursts, which the top never sends there, meet
    // the edges at which overflows are added. A clock count picks them, so
    // that the random stream stays that of the release's stimulus.
    if (!execute && phase == DENSE && state_now == RUN && clock % 16 == 5) begin
      next.cfg_valid = 1'b1;
      next.cfg_op = 2'd2;
      next.cfg_data = 8'h02;
      clears_during_run++;
    end
    if (execute) begin
      next.cfg_op = head.opcode == CLEAR ? 2'd2 : {1'b0, head.select};
      next.cfg_data = head.data;
      if (head.opcode == PERIOD && head.value[23:17] != 7'd0) begin
        period_table[head.set] = head.value;
      end
      if (head.opcode == OFFSET) begin
        offset_table[head.set][head.channel % CHANNELS][head.edge_type] = head.value[15:0];
      end
    end else if (junk_data) begin
      next.cfg_op = 2'($urandom);
      next.cfg_data = 8'($urandom);
    end
    if (pop || execute) begin
      void'(fifo.pop_front());
    end
    sequencer_clock();

    // BURST SYNC
    since_sync++;
    if (state_now == ARMED && sync_countdown < 0) begin
      sync_countdown = phase == DENSE ? pick(0, 3) : pick(0, 40);
    end
    new_sync = 1'b0;
    if (since_sync >= 8 && (sync_countdown == 0 || one_in(phase == QUIET ? 3000 : 100))) begin
      new_sync = 1'b1;
      since_sync = 0;
      sync_countdown = -1;
    end else if (sync_countdown > 0) begin
      sync_countdown--;
    end
    next.burst_start = centre_pulse;
    centre_pulse = sync_pulse;
    sync_pulse = new_sync;

    // STATUS READS
    if (phase == SWEEP) begin
      next.status_sel = chance(50) ? 4'((top.status_sel + 1) % 9) : 4'($urandom_range(8));
      status_wait = 8;
    end else if (status_wait > 0) begin
      status_wait--;
    end else if (one_in(phase == QUIET ? 3000 : 25)) begin
      next.status_sel = 4'($urandom_range(8));
      status_wait = 8;
    end

    // WAKE
    if (extra_wake_left > 0) begin
      extra_wake_left--;
    end else if (one_in(phase == QUIET ? 3000 : 50)) begin
      extra_wake_left = pick(1, 20);
    end
    next.wake = head_valid || !prefetch_idle || burst_pending || status_pending
                || link_reset_in || top.link_rst || extra_wake_left > 0;
    wake_age = {wake_age[0], top.wake};
    next.link_rst = link_reset_in;
    link_reset_in = link_reset;
    tile_idle = state_now == IDLE;
    own_slot = !own_slot;

    // OFFSET WORDS
    // rd_valid in clock S+1 brings the even channels' words to the north
    // edge in S+5 and the odd channels' in S+6.
    if (read_valid) begin
      offset_due[(clock + 4) % 8] = 1'b1;
      offset_due_set[(clock + 4) % 8] = read_set;
      offset_due_odd[(clock + 4) % 8] = 1'b0;
      offset_due[(clock + 5) % 8] = 1'b1;
      offset_due_set[(clock + 5) % 8] = read_set;
      offset_due_odd[(clock + 5) % 8] = 1'b1;
    end
    slot = (clock + 1) % 8;
    next.offset_data = random_offset_words();
    if (offset_due[slot] && phase != SLOW) begin
      for (int m = 0; m < PAIRS; m++) begin
        int c;
        c = 2 * m + int'(offset_due_odd[slot]);
        if (c < CHANNELS) begin
          for (int e = 0; e < 4; e++) begin
            next.offset_data[64*m + 16*e +: 16] = offset_table[offset_due_set[slot]][c][e];
          end
        end
      end
    end
    offset_due[slot] = 1'b0;

    // RESET OF THE TOP
    // A tclk reset clears every register of the slice, and a link reset the
    // FIFO, the prefetch and the status read.
    if (slice_reset) begin
      next.link_rst = 1'b0;
      next.wake = 1'b1;
      next.burst_start = 1'b0;
      next.cfg_valid = 1'b0;
      wake_age = '0;
      tile_idle = 1'b0;
      sync_pulse = 1'b0;
      centre_pulse = 1'b0;
      own_slot = 1'b1;
    end
    if (prefetch_reset) begin
      clear_prefetch();
      next.pf_valid = 1'b0;
      next.pf_end = 1'b0;
      next.status_sel = '0;
    end

    // FIRST CLOCK AFTER A RESET
    // The tile's clock gate stays shut in the first clock after rst_n, so
    // pushes go in the second one, and after a link reset in the first. A
    // link reset that outlasts rst_n holds them back.
    if (!prefetch_reset && (push_after_reset || (top.link_rst && !next.link_rst))) begin
      if (prefetch_count < 5 && tile_queued < 4 && !next.pf_valid) begin
        word_t word;
        word = new_vector();
        next.pf_valid = 1'b1;
        next.pf_end = 1'b0;
        next.pf_set = word.set;
        next.pf_control = word.control;
        next.pf_period = period_table[word.set];
        prefetch_count++;
        tile_queued++;
      end
      next.status_sel = 4'($urandom_range(8));
      if (!push_after_reset && state_now == IDLE && prefetch_count == 1) begin
        word_t word;
        word = new_packet(chance(50) ? MODE : CLEAR);
        next.cfg_valid = 1'b1;
        next.cfg_op = word.opcode == CLEAR ? 2'd2 : {1'b0, word.select};
        next.cfg_data = word.data;
      end
      first_clock_accesses++;
    end
    push_after_reset = 1'b0;
    if (!top.rst_n && next.rst_n) begin
      word_t word;
      word = new_packet(chance(50) ? MODE : CLEAR);
      next.cfg_valid = 1'b1;
      next.cfg_op = word.opcode == CLEAR ? 2'd2 : {1'b0, word.select};
      next.cfg_data = word.data;
      next.status_sel = 4'($urandom_range(8));
      next.burst_start = chance(50);
      push_after_reset = chance(75);
      first_clock_accesses++;
    end

    // An IDLE tile takes its first vector within a few clocks, so a count
    // that stays up means that the model has lost a push.
    idle_with_vectors = state_now == IDLE && prefetch_count > 0 ? idle_with_vectors + 1 : 0;
    if (prefetch_count < 0 || tile_queued < 0 || idle_with_vectors > 100) begin
      $fatal(1, "LOCKSTEP STIMULUS: prefetch count %0d, tile queue %0d at clock %0d", prefetch_count, tile_queued, clock);
    end

    top = next;
  endtask

  // PORT COMPARE
  function automatic void compare(string port, logic [40*CHANNELS-1:0] reference_value, logic [40*CHANNELS-1:0] current_value,
                                   int clock);
    if (reference_value !== current_value) begin
      mismatches++;
      $error("LOCKSTEP MISMATCH at clock %0d: %s is %0h in release 1.0.1 and %0h now", clock, port, reference_value, current_value);
    end
  endfunction

  // The status word must be release 1.0.1's with bit 13 of a group word
  // replaced by the followed bit.
  function automatic void compare_status_word(logic [31:0] reference_value, logic [31:0] current_value, int clock);
    logic [31:0] expected;
    expected = reference_value;
    if ($isunknown({group_word, word_bit})) begin
      if (rst_n === 1'b1) begin
        mismatches++;
        $error("LOCKSTEP MISMATCH at clock %0d: the followed bit 13 is unknown after reset", clock);
      end
      return;
    end
    if (group_word) begin
      expected[13] = word_bit;
      if (reference_value[13] !== 1'b0) begin
        mismatches++;
        $error("LOCKSTEP MISMATCH at clock %0d: bit 13 of the group word is set in release 1.0.1", clock);
      end
      if (word_bit) overflow_clocks++;
    end
    if (expected !== current_value) begin
      mismatches++;
      $error("LOCKSTEP MISMATCH at clock %0d: status_word is %0h in release 1.0.1 and %0h now, where %0h is due",
             clock, reference_value, current_value, expected);
    end
  endfunction

  task automatic drive_ports();
    if (!top.rst_n && rst_n) begin
      // rst_n comes from a synchronizer that asserts asynchronously.
      rst_n <= #($urandom_range(6000) / 1000.0) 1'b0;
    end else begin
      rst_n = top.rst_n;
    end
    link_rst = top.link_rst;
    wake = top.wake;
    pf_valid = top.pf_valid;
    pf_set = top.pf_set;
    pf_control = top.pf_control;
    pf_period = top.pf_period;
    pf_end = top.pf_end;
    burst_start = top.burst_start;
    offset_data = top.offset_data;
    cfg_valid = top.cfg_valid;
    cfg_op = top.cfg_op;
    cfg_data = top.cfg_data;
    status_sel = top.status_sel;
  endtask

  // RUN
  initial begin
    int          seed;
    int          clocks;
    int          state_now;
    bit          missing;
    logic        last_rst_n;
    logic        last_link_rst;
    logic [2:0]  last_state;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("clocks=%d", clocks)) begin
      clocks = 200000;
    end
    process::self().srandom(seed);
    $display("lockstep: CHANNELS=%0d seed=%0d clocks=%0d", CHANNELS, seed, clocks);

    // START IN RESET
    for (int s = 0; s < 128; s++) begin
      period_table[s] = random_period(SHORT);
      for (int c = 0; c < CHANNELS; c++) begin
        for (int e = 0; e < 4; e++) begin
          offset_table[s][c][e] = random_offset();
        end
      end
    end
    top = '{default: '0};
    top.wake = 1'b1;
    own_slot = 1'b1;
    sync_countdown = -1;
    reset_gap = 1000;
    reset_target = $urandom_range(2 * STATES - 1);
    tclk_reset_left = 10;
    start_phase();
    rst_n = 1'b0;
    drive_ports();
    last_rst_n = 1'b0;
    last_link_rst = 1'b0;
    last_state = '0;

    for (int clock = 0; clock < clocks; clock++) begin
      @(negedge tclk);

      // COMPARE
      compare("pf_taken", reference_pf_taken, current_pf_taken, clock);
      compare("rd_valid", reference_rd_valid, current_rd_valid, clock);
      compare("rd_set", reference_rd_set, current_rd_set, clock);
      compare_status_word(reference_status_word, current_status_word, clock);
      compare("state", reference_state, current_state, clock);
      compare("busy", reference_busy, current_busy, clock);
      compare("sticky", reference_sticky, current_sticky, clock);
      compare("edge_valid", reference_edge_valid, current_edge_valid, clock);
      compare("edge_fine", reference_edge_fine, current_edge_fine, clock);
      compare("scan_out", reference_scan_out, current_scan_out, clock);
      if (mismatches >= MISMATCH_LIMIT) begin
        $fatal(1, "LOCKSTEP FAIL: %0d mismatches by clock %0d", mismatches, clock);
      end

      // OBSERVE
      state_now = reference_state < STATES ? int'(reference_state) : IDLE;
      state_clocks[state_now]++;
      phase_clocks[phase]++;
      edges += $countones(reference_edge_valid);
      taken += int'(reference_pf_taken === 1'b1);
      if (!gated_edge && rst_n) begin
        gated_clocks++;
        gate_run++;
        longest_gate = gate_run > longest_gate ? gate_run : longest_gate;
      end else begin
        gate_run = 0;
      end
      gated_edge = 1'b0;
      if (last_rst_n && !rst_n && !last_link_rst) begin
        tclk_resets_in[last_state < STATES ? int'(last_state) : IDLE]++;
      end
      if (!last_link_rst && link_rst && last_rst_n) begin
        link_resets_in[state_now]++;
      end
      if (reference_state == 3'(RUN) && last_state != 3'(RUN)) begin
        bursts++;
      end
      if (reference_state == 3'(DISCARD) && last_state != 3'(DISCARD)) begin
        discards++;
      end
      last_rst_n = rst_n;
      last_link_rst = link_rst;
      last_state = reference_state;

      // NEXT CLOCK
      if (phase_left > 0) begin
        phase_left--;
      end else begin
        start_phase();
      end
      top_clock(state_now, reference_pf_taken === 1'b1, reference_rd_valid === 1'b1, reference_rd_set, clock);
      drive_ports();
    end

    // SUMMARY
    $display("edges %0d, collisions %0d, overflows %0d, gated clocks %0d (longest stretch %0d)",
             edges, collisions, overflows, gated_clocks, longest_gate);
    $display("clocks with bit 13 of the group word set %0d, sticky clears in bursts %0d, of them at an added overflow %0d",
             overflow_clocks, clears_during_run, clears_met);
    $display("vectors taken %0d, bursts %0d, discards after an underrun %0d, accesses in the first clock after a reset %0d",
             taken, bursts, discards, first_clock_accesses);
    $display("phase clocks: DENSE %0d, MIXED %0d, SLOW %0d, SHORT %0d, QUIET %0d, SWEEP %0d",
             phase_clocks[0], phase_clocks[1], phase_clocks[2], phase_clocks[3], phase_clocks[4], phase_clocks[5]);
    $display("state         IDLE     ARMED       RUN     DRAIN   DISCARD");
    $display("clocks   %9d %9d %9d %9d %9d", state_clocks[IDLE], state_clocks[ARMED], state_clocks[RUN],
             state_clocks[DRAIN], state_clocks[DISCARD]);
    $display("rst_n    %9d %9d %9d %9d %9d", tclk_resets_in[IDLE], tclk_resets_in[ARMED], tclk_resets_in[RUN],
             tclk_resets_in[DRAIN], tclk_resets_in[DISCARD]);
    $display("link_rst %9d %9d %9d %9d %9d", link_resets_in[IDLE], link_resets_in[ARMED], link_resets_in[RUN],
             link_resets_in[DRAIN], link_resets_in[DISCARD]);

    // VERDICT
    missing = 1'b0;
    if (overflow_clocks == 0 || clears_met == 0) begin
      $error("LOCKSTEP COVERAGE: the run saw %0d clocks of bit 13 set in the group word and %0d sticky clears at an added overflow",
             overflow_clocks, clears_met);
      missing = 1'b1;
    end
    if (collisions == 0 || overflows == 0 || gated_clocks == 0) begin
      $error("LOCKSTEP COVERAGE: the run saw %0d collisions, %0d overflows and %0d gated clocks", collisions, overflows, gated_clocks);
      missing = 1'b1;
    end
    for (int s = 0; s < STATES; s++) begin
      if (state_clocks[s] == 0 || tclk_resets_in[s] == 0 || link_resets_in[s] == 0) begin
        $error("LOCKSTEP COVERAGE: state %0d seen in %0d clocks, %0d rst_n and %0d link_rst pulses",
               s, state_clocks[s], tclk_resets_in[s], link_resets_in[s]);
        missing = 1'b1;
      end
    end
    if (mismatches != 0 || missing) begin
      $fatal(1, "LOCKSTEP FAIL: %0d mismatches", mismatches);
    end
    $display("LOCKSTEP PASS");
    $finish;
  end

endmodule
