package tg_model;

  // SIZES
  localparam int GROUPS = 4;
  localparam int MAX_CHANNELS = 8;
  localparam int SETS = 128;
  localparam int TYPES = 4;
  localparam int QUEUE_ENTRIES = 12;
  localparam int EDGE_BITS = GROUPS * MAX_CHANNELS * TYPES;
  localparam int RING = 64;

  // TIMING OF THE SPECIFICATION
  localparam int INSERT_DELAY = 8;
  localparam int LATENCY = 10;
  localparam int DRAIN_MIN = 9;
  localparam int SYNC_TO_T0 = 5;
  localparam int MIN_PERIOD = 'h020000;

  // STATUS WORDS
  localparam bit [31:0] REVISION = 32'h0105_0000;   // base layers 1.5, metal 0

  // Spans of transitions whose exact clock the RTL may choose. A status read
  // or a synchronized output is judged only outside these spans, and a link
  // word that arrives inside the underrun margins makes the stimulus invalid.
  localparam int ON_TIME_MARGIN = 24;
  localparam int LATE_MARGIN = 2;
  localparam int CONFIG_SPAN = 200;
  localparam int ARM_SPAN = 40;
  localparam int DRAIN_SPAN = 32;
  localparam int RESET_SPAN = 16;
  localparam int LINK_RESET_REACH = 40;
  localparam int TCLK_RESET_ACT = 4;

  // MEMORY TEST
  // Clocks from s, the first clock of a session, which is two clocks after x,
  // the clock in which the last MEMTEST packet of its mask is popped. An
  // access in clock t is taken at rising edge t+1. The model takes x as the
  // clock in which it executes that packet, which is the earliest the design
  // can, so every change it logs spans MEMTEST_SPAN clocks more.
  localparam int MACROS = 18;
  localparam int MEMTEST_OPCODE = 5;
  localparam int SESSION_START = 2;
  localparam int BIST_ENABLE_RISE = 3;
  localparam int FIRST_ACCESS = 6;
  localparam int LAST_ACCESS = 22377;
  localparam int BIST_ENABLE_FALL = 22379;
  localparam int SESSION_RELEASE = SESSION_START + 22381;   // from x
  localparam int SESSION_ACCESSES = 22272;
  localparam int ELEMENT_GAP = 2;
  localparam int MEMTEST_SPAN = 48;
  localparam int WORDS = 256;

  typedef enum int {
    IDLE = 0,
    ARMED = 1,
    RUN = 2,
    DRAIN = 3,
    DISCARD = 4
  } state_t;

  typedef struct {
    bit [39:0] word;
    longint    accepted;
  } link_entry_t;

  typedef struct {
    longint release_clock;
    int     edge_type;
    int     fine;
    int     alt_fine;
    longint start;
    int     coarse;
    int     set;
  } entry_t;

  typedef struct {
    longint insert_clock;
    int     channel;
    entry_t entry;
  } new_edge_t;

  typedef struct {
    longint lo;
    longint hi;
    int     value;
  } change_t;

  typedef struct {
    int     channel;
    int     set;
    int     edge_type;
    bit     old_known;
    bit [15:0] old_value;
    longint tick;
  } offset_write_t;

  typedef struct {
    int     set;
    bit     old_known;
    bit [23:0] old_value;
    bit [23:0] new_value;
    longint tick;
  } period_write_t;

  // EDGE RULE
  function automatic void edge_time(input bit [15:0] fraction, input bit [15:0] offset,
                                    output int coarse, output int fine);
    bit [20:0] sum;
    bit [20:0] rounded;
    sum = 21'(fraction) + (21'(offset) << 4);
    rounded = sum + 21'd32;
    coarse = int'(rounded[20:16]);
    fine = int'(rounded[15:6]);
  endfunction

  function automatic bit [15:0] saturate(bit [15:0] count, int increment);
    int total;
    total = int'(count) + increment;
    if (total > 'hFFFF) return 16'hFFFF;
    return 16'(total);
  endfunction

  // LINK WORDS
  function automatic bit [39:0] vector_word(int set, bit [31:0] control);
    return {1'b0, 7'(set), control};
  endfunction

  function automatic bit [39:0] config_word(int opcode, bit [11:0] address, bit [23:0] data);
    return {1'b1, 3'(opcode), address, data};
  endfunction

  function automatic bit [39:0] offset_word(int channel, int set, int edge_type, bit [15:0] value);
    return config_word(1, {3'(channel), 7'(set), 2'(edge_type)}, {8'h00, value});
  endfunction

  function automatic bit [39:0] period_word(int set, bit [23:0] value);
    return config_word(2, {3'b000, 7'(set), 2'b00}, value);
  endfunction

  function automatic bit [39:0] mode_word(int register, bit [7:0] value);
    return config_word(3, 12'(register), {16'h0000, value});
  endfunction

  function automatic bit [39:0] clear_word(bit counters, bit sticky_bits);
    return config_word(4, 12'h000, {22'h0, sticky_bits, counters});
  endfunction

  function automatic bit [39:0] memtest_word(bit [3:0] mask);
    return config_word(MEMTEST_OPCODE, 12'h000, {20'h00000, mask});
  endfunction

  function automatic bit [39:0] nop_word();
    return config_word(0, 12'h000, 24'h000000);
  endfunction

  // MEMORY TEST SEQUENCE
  // One entry per clock from the first access of a session to its last, the
  // clocks between elements included. Period macros take the low 32 bits.
  typedef struct {
    bit        access;
    bit        write;
    bit [7:0]  address;
    bit [63:0] data;
    bit [63:0] mask;
    bit [63:0] expect_word;
  } memtest_step_t;

  typedef struct {
    int        operations;       // 1 or 2 for each address
    bit        down;
    bit        write_first;
    bit        first_write;      // kind of the first operation when it is alone
    bit [63:0] read_word;
    bit [63:0] write_word;
    bit [63:0] write_mask;
  } memtest_element_t;

  function automatic bit [63:0] background(int b);
    bit [63:0] word;
    word = 0;
    if (b > 0) begin
      for (int i = 0; i < 64; i++) word[i] = i[b - 1];
    end
    return word;
  endfunction

  function automatic void memtest_elements(ref memtest_element_t elements[$]);
    bit [63:0] even;
    bit [63:0] odd;
    bit [63:0] ones;
    even = 64'h5555_5555_5555_5555;
    odd = ~even;
    ones = '1;
    elements.delete();
    for (int b = 0; b < 7; b++) begin
      bit [63:0] d;
      d = background(b);
      elements.push_back('{1, 0, 0, 1, 0, d, ones});
      elements.push_back('{2, 0, 0, 0, d, ~d, ones});
      elements.push_back('{2, 0, 0, 0, ~d, d, ones});
      elements.push_back('{2, 1, 0, 0, d, ~d, ones});
      elements.push_back('{2, 1, 0, 0, ~d, d, ones});
      elements.push_back('{1, 0, 0, 0, d, 0, 0});
    end
    elements.push_back('{1, 0, 0, 1, 0, 0, ones});
    elements.push_back('{2, 0, 1, 0, even, ones, even});
    elements.push_back('{2, 0, 1, 0, ones, ones, odd});
    elements.push_back('{2, 0, 1, 0, odd, 0, even});
    elements.push_back('{2, 0, 1, 0, 0, 0, odd});
    elements.push_back('{2, 0, 1, 0, odd, ones, odd});
    elements.push_back('{2, 0, 1, 0, ones, ones, even});
    elements.push_back('{2, 0, 1, 0, even, 0, odd});
    elements.push_back('{2, 0, 1, 0, 0, 0, even});
  endfunction

  function automatic void memtest_sequence(ref memtest_step_t steps[$]);
    memtest_element_t elements[$];
    memtest_elements(elements);
    steps.delete();
    foreach (elements[k]) begin
      if (k > 0) repeat (ELEMENT_GAP) steps.push_back('{0, 0, 0, 0, 0, 0});
      for (int n = 0; n < WORDS; n++) begin
        bit [7:0] address;
        address = elements[k].down ? 8'(WORDS - 1 - n) : 8'(n);
        for (int op = 0; op < elements[k].operations; op++) begin
          bit write;
          if (elements[k].operations == 1) write = elements[k].first_write;
          else write = (op == 0) == elements[k].write_first;
          if (write) steps.push_back('{1, 1, address, elements[k].write_word, elements[k].write_mask, 0});
          else steps.push_back('{1, 0, address, 0, 0, elements[k].read_word});
        end
      end
    end
  endfunction

  // Value with uncertain change times
  class tg_track;
    int base;
    int value;
    longint latest;
    change_t changes[$];

    function new(int start_value);
      base = start_value;
      value = start_value;
      latest = -1000000;
    endfunction

    function void change(longint lo, longint hi, int new_value);
      changes.push_back('{lo: lo, hi: hi, value: new_value});
      value = new_value;
      if (hi > latest) latest = hi;
    endfunction

    function void mark(longint lo, longint hi);
      change(lo, hi, value);
    endfunction

    // -1 when a change may fall inside [lo, hi]
    function int at(longint lo, longint hi);
      int result;
      result = base;
      foreach (changes[i]) begin
        if (changes[i].hi >= lo && changes[i].lo <= hi) return -1;
        if (changes[i].hi < lo) result = changes[i].value;
      end
      return result;
    endfunction

    function bit quiet_since(longint clock);
      return latest < clock;
    endfunction

    function void prune(longint oldest);
      while (changes.size() > 0 && changes[0].hi < oldest) begin
        base = changes[0].value;
        void'(changes.pop_front());
      end
    endfunction
  endclass

  // One channel group
  class tg_group;
    int index;
    int channels;
    string errors[$];

    // TABLES
    bit [15:0] offset[MAX_CHANNELS][SETS][TYPES];
    bit [15:0] offset_alt[MAX_CHANNELS][SETS][TYPES];
    bit        offset_known[MAX_CHANNELS][SETS][TYPES];
    bit        offset_uncertain[MAX_CHANNELS][SETS][TYPES];
    bit [23:0] period[SETS];
    bit        period_known[SETS];

    // REGISTERS
    bit [7:0]  channel_enable;
    bit [3:0]  type_enable;
    bit [15:0] overflows[MAX_CHANNELS];
    bit [15:0] collisions[MAX_CHANNELS];
    bit        underrun;
    bit        link_reset;
    bit        period_clamped;
    bit        period_rejected;
    bit        bad_opcode;
    bit        overflowed;          // sticky overflow, bit 13 of the group word
    bit        test_mode;           // macros disabled, table writes lost

    // MEMORY TEST REQUEST
    int        request_mask;        // -1 with no request
    bit        held;                // FIFO held until the session ends
    bit        memtest_done;
    int        memtest_sessions;    // sessions ended, modulo 16
    longint    request_clock;

    // LINK STREAM AND BURST
    link_entry_t stream[$];
    state_t    state;
    bit        discard_after_drain;
    longint    t0;
    longint    phase;
    int        vector_index;
    longint    next_start;
    longint    last_pop;
    longint    last_out;
    longint    last_config;
    longint    armed_at;
    int        vectors_popped;
    int        underrun_index;
    bit        link_doubt;          // link_reset unknown until read, an lclk reset met the burst's end
    longint    doubt_clock;

    // EVENT QUEUES
    entry_t    queue[MAX_CHANNELS][$];
    new_edge_t pending[$];

    // RECENT WRITES, FOR A TCLK RESET THAT MAY CUT THEM
    offset_write_t offset_writes[$];
    period_write_t period_writes[$];

    // STATUS TIMING
    tg_track   word_events;
    tg_track   counter_events[MAX_CHANNELS];
    tg_track   busy;

    function new(int group_index, int channel_count);
      index = group_index;
      channels = channel_count;
      word_events = new(0);
      foreach (counter_events[c]) counter_events[c] = new(0);
      busy = new(0);
      foreach (period_known[s]) period_known[s] = 0;
      foreach (offset_known[c, s, e]) begin
        offset_known[c][s][e] = 0;
        offset_uncertain[c][s][e] = 0;
      end
      last_config = -1000000;
      last_pop = -1000000;
      last_out = -1000000;
      underrun_index = -1;
      vectors_popped = 0;
      request_mask = -1;
      held = 0;
      memtest_done = 0;
      memtest_sessions = 0;
      clear_registers();
      state = IDLE;
    endfunction

    function void error(string text);
      errors.push_back($sformatf("group %0d: %s", index, text));
    endfunction

    function void clear_registers();
      channel_enable = 8'hFF;
      type_enable = 4'hF;
      foreach (overflows[c]) begin
        overflows[c] = 0;
        collisions[c] = 0;
      end
      underrun = 0;
      link_reset = 0;
      link_doubt = 0;
      period_clamped = 0;
      period_rejected = 0;
      bad_opcode = 0;
      overflowed = 0;
    endfunction

    function bit [4:0] sticky();
      return {bad_opcode, period_rejected, period_clamped, link_reset, underrun};
    endfunction

    // START TESTS WITHIN REACH OF AN LCLK RESET
    // Walks the stream from the next pop up to the clock by which the reset
    // has surely reached the group. Returns 1 when a vector in that span
    // carries an edge or the stream runs out before a config packet, and
    // sets end_due when the test that ends the burst lies in the span.
    function bit reset_meets_edges(longint last_clock, output bit end_due);
      longint start_phase;
      start_phase = phase;
      end_due = 0;
      foreach (stream[i]) begin
        int        set;
        bit [31:0] control;
        if (t0 + (start_phase >>> 16) - 1 > last_clock) return 0;
        if (stream[i].word[39]) begin
          end_due = 1;
          return 0;
        end
        control = stream[i].word[31:0];
        for (int c = 0; c < channels; c++) begin
          for (int e = 0; e < TYPES; e++) begin
            if (control[4 * c + e] && channel_enable[c] && type_enable[e]) return 1;
          end
        end
        set = int'(stream[i].word[38:32]);
        if (period_known[set] && int'(period[set]) >= MIN_PERIOD) start_phase += longint'(period[set]);
        else start_phase += longint'(MIN_PERIOD);
      end
      return t0 + (start_phase >>> 16) - 1 <= last_clock;
    endfunction

    function bit queues_empty();
      if (pending.size() != 0) return 0;
      for (int c = 0; c < channels; c++) begin
        if (queue[c].size() != 0) return 0;
      end
      return 1;
    endfunction

    function bit is_busy();
      return state == RUN || state == DRAIN || state == DISCARD;
    endfunction

    function bit [31:0] status_word();
      bit [31:0] word;
      word = 0;
      word[2:0] = 3'(int'(state));
      word[3] = state == ARMED;
      word[4] = is_busy();
      word[12:8] = sticky();
      word[13] = overflowed;
      word[23:16] = channel_enable;
      word[27:24] = type_enable;
      return word;
    endfunction

    function bit [31:0] counter_word(int channel);
      if (channel >= channels) return 0;
      return {collisions[channel], overflows[channel]};
    endfunction

    // CONFIG PACKETS
    function void execute(link_entry_t item, longint tick);
      bit [2:0]  opcode;
      int        channel;
      int        set;
      int        edge_type;
      bit [23:0] data;
      opcode = item.word[38:36];
      channel = int'(item.word[35:33]);
      set = int'(item.word[32:26]);
      edge_type = int'(item.word[25:24]);
      data = item.word[23:0];
      last_config = tick;
      word_events.mark(tick - 1, tick + CONFIG_SPAN);
      case (opcode)
        3'd0: ;
        3'd1: begin
          if (channel < channels && !test_mode) begin
            offset_write_t record;
            record.channel = channel;
            record.set = set;
            record.edge_type = edge_type;
            record.old_known = offset_known[channel][set][edge_type];
            record.old_value = offset[channel][set][edge_type];
            record.tick = tick;
            offset_writes.push_back(record);
            offset[channel][set][edge_type] = data[15:0];
            offset_known[channel][set][edge_type] = 1;
            offset_uncertain[channel][set][edge_type] = 0;
          end
        end
        3'd2: begin
          if (int'(data) < MIN_PERIOD) begin
            period_rejected = 1;
          end else if (!test_mode) begin
            period_write_t record;
            record.set = set;
            record.old_known = period_known[set];
            record.old_value = period[set];
            record.new_value = data;
            record.tick = tick;
            period_writes.push_back(record);
            period[set] = data;
            period_known[set] = 1;
          end
        end
        3'd3: begin
          if (item.word[24]) type_enable = data[3:0];
          else channel_enable = data[7:0];
        end
        3'(MEMTEST_OPCODE): begin
          if (!data[index]) begin
            bad_opcode = 1;
          end else begin
            request_mask = int'(data[3:0]);
            request_clock = tick;
            held = 1;
          end
        end
        3'd4: begin
          if (data[0]) begin
            foreach (overflows[c]) begin
              overflows[c] = 0;
              collisions[c] = 0;
              counter_events[c].mark(tick - 1, tick + CONFIG_SPAN);
            end
          end
          if (data[1]) begin
            underrun = 0;
            link_reset = 0;
            link_doubt = 0;
            period_clamped = 0;
            period_rejected = 0;
            bad_opcode = 0;
            overflowed = 0;
          end
        end
        default: bad_opcode = 1;
      endcase
      while (offset_writes.size() > 0 && offset_writes[0].tick < tick - 4 * CONFIG_SPAN)
        void'(offset_writes.pop_front());
      while (period_writes.size() > 0 && period_writes[0].tick < tick - 4 * CONFIG_SPAN)
        void'(period_writes.pop_front());
    endfunction

    // BURST CONTROL
    function void start(longint first_clock);
      if (state != ARMED) begin
        error($sformatf("sync for T0 %0d finds the group in state %0d, not ARMED", first_clock, int'(state)));
        return;
      end
      state = RUN;
      t0 = first_clock;
      phase = 0;
      vector_index = 0;
      next_start = first_clock;
      underrun_index = -1;
      word_events.mark(first_clock - 5, first_clock + 1);
      busy.change(first_clock - 5, first_clock + 1, 1);
    endfunction

    function void decide(longint tick);
      longint accepted;
      if (stream.size() == 0) begin
        end_burst(tick, 1);
        return;
      end
      accepted = stream[0].accepted;
      if (accepted <= tick - ON_TIME_MARGIN || vector_index == 0) begin
        if (stream[0].word[39]) end_burst(tick, 0);
        return;
      end
      if (accepted >= tick - LATE_MARGIN) begin
        end_burst(tick, 1);
        return;
      end
      error($sformatf("word %0d of the burst at T0 %0d was accepted at clock %0d, too close to its test at %0d",
                      vector_index, t0, accepted, tick));
      end_burst(tick, 0);
    endfunction

    function void end_burst(longint tick, bit late);
      state = DRAIN;
      discard_after_drain = late;
      word_events.mark(tick - 1, tick + 3);
      if (late) begin
        underrun = 1;
        underrun_index = vector_index;
      end
    endfunction

    function void pop(longint tick);
      link_entry_t item;
      int        set;
      bit [31:0] control;
      bit [23:0] period_used;
      item = stream.pop_front();
      set = int'(item.word[38:32]);
      control = item.word[31:0];
      if (!period_known[set]) begin
        error($sformatf("vector %0d uses set %0d, whose period is unknown", vector_index, set));
        period_used = 24'(MIN_PERIOD);
      end else if (int'(period[set]) < MIN_PERIOD) begin
        period_used = 24'(MIN_PERIOD);
        period_clamped = 1;
        word_events.mark(tick - 8, tick + 2);
      end else begin
        period_used = period[set];
      end
      for (int c = 0; c < channels; c++) begin
        for (int e = 0; e < TYPES; e++) begin
          if (control[4 * c + e] && channel_enable[c] && type_enable[e]) begin
            new_edge_t edge_record;
            int coarse;
            int fine;
            edge_record.insert_clock = tick + INSERT_DELAY;
            edge_record.channel = c;
            edge_record.entry.edge_type = e;
            edge_record.entry.start = tick;
            edge_record.entry.set = set;
            edge_record.entry.alt_fine = -1;
            if (!offset_known[c][set][e]) begin
              error($sformatf("vector %0d uses channel %0d set %0d type %0d, whose offset is unknown",
                              vector_index, c, set, e));
            end
            edge_time(phase[15:0], offset[c][set][e], coarse, fine);
            if (offset_uncertain[c][set][e]) begin
              int alt_coarse;
              int alt_fine;
              edge_time(phase[15:0], offset_alt[c][set][e], alt_coarse, alt_fine);
              if (alt_coarse != coarse)
                error($sformatf("uncertain offset of channel %0d set %0d type %0d changes the coarse count", c, set, e));
              edge_record.entry.alt_fine = alt_fine;
            end
            edge_record.entry.coarse = coarse;
            edge_record.entry.fine = fine;
            edge_record.entry.release_clock = tick + coarse + LATENCY - 1;
            pending.push_back(edge_record);
          end
        end
      end
      phase += longint'(period_used);
      vector_index++;
      vectors_popped++;
      next_start = t0 + (phase >>> 16);
      last_pop = tick;
    endfunction

    // Queue insertion of one clock
    function void insert(longint tick);
      int free_entries[MAX_CHANNELS];
      int added_overflows[MAX_CHANNELS];
      int added_collisions[MAX_CHANNELS];
      for (int c = 0; c < channels; c++) begin
        free_entries[c] = QUEUE_ENTRIES - queue[c].size();
        added_overflows[c] = 0;
        added_collisions[c] = 0;
      end
      while (pending.size() > 0 && pending[0].insert_clock == tick) begin
        new_edge_t edge_record;
        bit collided;
        edge_record = pending.pop_front();
        collided = 0;
        for (int i = 0; i < queue[edge_record.channel].size(); i++) begin
          if (queue[edge_record.channel][i].edge_type == edge_record.entry.edge_type &&
              queue[edge_record.channel][i].release_clock == edge_record.entry.release_clock) begin
            queue[edge_record.channel][i] = edge_record.entry;
            collided = 1;
          end
        end
        if (collided) begin
          added_collisions[edge_record.channel]++;
        end else if (free_entries[edge_record.channel] > 0) begin
          queue[edge_record.channel].push_back(edge_record.entry);
          free_entries[edge_record.channel]--;
        end else begin
          added_overflows[edge_record.channel]++;
        end
      end
      for (int c = 0; c < channels; c++) begin
        // The sticky bit sets with the counter's add, also at saturation.
        if (added_overflows[c] != 0 && !overflowed) begin
          overflowed = 1;
          word_events.mark(tick - 1, tick + 2);
        end
        if (added_overflows[c] != 0 || added_collisions[c] != 0) begin
          overflows[c] = saturate(overflows[c], added_overflows[c]);
          collisions[c] = saturate(collisions[c], added_collisions[c]);
          counter_events[c].mark(tick - 1, tick + 2);
        end
      end
    endfunction

    // Offsets of every built channel after a memory test
    function void set_offsets(bit known, bit [15:0] value);
      for (int c = 0; c < channels; c++) begin
        for (int s = 0; s < SETS; s++) begin
          for (int e = 0; e < TYPES; e++) begin
            offset[c][s][e] = value;
            offset_known[c][s][e] = known;
            offset_uncertain[c][s][e] = 0;
          end
        end
      end
      offset_writes.delete();
    endfunction

    function void set_periods(bit known, bit [23:0] value);
      for (int s = 0; s < SETS; s++) begin
        period[s] = value;
        period_known[s] = known;
      end
      period_writes.delete();
    endfunction

    function void clear_burst();
      for (int c = 0; c < MAX_CHANNELS; c++) queue[c].delete();
      pending.delete();
      stream.delete();
      state = IDLE;
    endfunction
  endclass

  // Whole block and its expected pins
  class tg_reference;
    int channels;
    tg_group groups[GROUPS];
    string errors[$];

    // EXPECTED OUTPUTS, INDEXED BY PIN CLOCK
    bit [EDGE_BITS-1:0]    expect_valid[RING];
    bit [10*EDGE_BITS-1:0] expect_fine[RING];
    bit [EDGE_BITS-1:0]    expect_alt_mask[RING];
    bit [10*EDGE_BITS-1:0] expect_alt_fine[RING];
    longint                expect_start[RING][EDGE_BITS];
    int                    expect_coarse[RING][EDGE_BITS];
    int                    expect_set[RING][EDGE_BITS];

    // RESETS
    longint lenient_lo;
    longint lenient_hi;
    longint clear_at;
    longint tclk_reset_clock;

    // SYNCHRONIZED OUTPUTS
    tg_track alert;

    // MEMORY TEST
    int      session_mask;          // 0 with no session
    longint  session_x;
    longint  sessions_started;
    bit [MACROS-1:0] memtest_fail;
    bit [MACROS-1:0] memtest_tested;
    bit [MACROS-1:0] faulty_macros;     // macros with a fault planted by the bench
    bit [MACROS-1:0] fail_before;       // fail and tested bits before the session
    bit [MACROS-1:0] tested_before;
    bit      session_doubt;         // an lclk reset met the session's last request
    longint  doubt_clock;
    tg_track memtest_events;

    function new(int channel_count);
      channels = channel_count;
      foreach (groups[g]) groups[g] = new(g, channel_count);
      alert = new(0);
      memtest_events = new(0);
      session_mask = 0;
      sessions_started = 0;
      memtest_fail = 0;
      memtest_tested = 0;
      faulty_macros = 0;
      session_doubt = 0;
      lenient_lo = 1;
      lenient_hi = 0;
      clear_at = -1;
      foreach (expect_valid[i]) begin
        expect_valid[i] = 0;
        expect_fine[i] = 0;
        expect_alt_mask[i] = 0;
        expect_alt_fine[i] = 0;
      end
    endfunction

    function int edge_bit(int group, int channel, int edge_type);
      return 4 * (group * channels + channel) + edge_type;
    endfunction

    function void collect_errors();
      foreach (groups[g]) begin
        while (groups[g].errors.size() > 0) errors.push_back(groups[g].errors.pop_front());
      end
    endfunction

    function void update_alert(longint lo, longint hi);
      bit any;
      any = 0;
      foreach (groups[g]) any |= |groups[g].sticky();
      if (int'(any) != alert.value) alert.change(lo, hi, int'(any));
    endfunction

    // MEMORY TEST
    function bit [MACROS-1:0] session_macros(int mask);
      bit [MACROS-1:0] macros;
      macros = 0;
      for (int g = 0; g < GROUPS; g++) begin
        if (mask[g]) begin
          for (int m = 0; m < (channels + 1) / 2; m++) macros[4 * g + m] = 1;
        end
      end
      for (int k = 0; k < GROUPS / 2; k++) begin
        if (mask[2 * k] && mask[2 * k + 1]) macros[16 + k] = 1;
      end
      return macros;
    endfunction

    function bit [31:0] memtest_state();
      bit [31:0] word;
      word = 0;
      word[0] = session_mask != 0;
      foreach (groups[g]) begin
        word[4 + g] = groups[g].held;
        word[8 + g] = groups[g].memtest_done;
        word[16 + 4 * g +: 4] = 4'(groups[g].memtest_sessions);
      end
      return word;
    endfunction

    // A session's tables read zero, or are unknown after a failure or a cut
    function void session_tables(int mask, bit known);
      for (int g = 0; g < GROUPS; g++) begin
        if (mask[g]) groups[g].set_offsets(known, 16'h0000);
      end
      for (int k = 0; k < GROUPS / 2; k++) begin
        if (mask[2 * k] && mask[2 * k + 1]) begin
          groups[2 * k].set_periods(known, 24'h000000);
          groups[2 * k + 1].set_periods(known, 24'h000000);
        end
      end
    endfunction

    function void start_session(int mask, longint t);
      bit [MACROS-1:0] macros;
      macros = session_macros(mask);
      session_mask = mask;
      session_x = t;
      sessions_started++;
      fail_before = memtest_fail;
      tested_before = memtest_tested;
      memtest_fail &= ~macros;
      memtest_tested &= ~macros;
      session_tables(mask, 1);
      memtest_events.mark(t, t + SESSION_START + BIST_ENABLE_RISE + MEMTEST_SPAN);
    endfunction

    function void end_session(longint t);
      bit [MACROS-1:0] macros;
      macros = session_macros(session_mask);
      memtest_tested |= macros;
      memtest_fail |= macros & faulty_macros;
      if ((macros & faulty_macros) != 0) session_tables(session_mask, 0);
      foreach (groups[g]) begin
        if (session_mask[g]) begin
          groups[g].held = 0;
          groups[g].memtest_done = 1;
          groups[g].memtest_sessions = (groups[g].memtest_sessions + 1) % 16;
          groups[g].request_mask = -1;
          groups[g].word_events.mark(t - 4, t + MEMTEST_SPAN + CONFIG_SPAN);
        end
      end
      memtest_events.mark(t - 4, t + MEMTEST_SPAN);
      session_mask = 0;
    endfunction

    // A session for a mask starts when every group of the mask asks with it.
    // Masks complete together start lowest group first.
    function void schedule_sessions(longint t);
      if (session_mask != 0 || groups[0].test_mode) return;
      foreach (groups[g]) begin
        int mask;
        bit complete;
        mask = groups[g].request_mask;
        if (mask > 0) begin
          complete = 1;
          for (int h = 0; h < GROUPS; h++) begin
            if (mask[h] && groups[h].request_mask != mask) complete = 0;
          end
          if (complete) begin
            start_session(mask, t);
            return;
          end
        end
      end
    endfunction

    // LINK SIDE
    function void accept(int group, bit [39:0] word, longint clock);
      groups[group].stream.push_back('{word: word, accepted: clock});
    endfunction

    function void sync(longint first_clock, bit [GROUPS-1:0] mask);
      foreach (groups[g]) begin
        if (mask[g]) begin
          groups[g].start(first_clock);
        end else if (groups[g].state == ARMED && groups[g].armed_at < first_clock - ARM_SPAN - CONFIG_SPAN) begin
          groups[g].error($sformatf("armed since clock %0d but left out of the sync for T0 %0d", groups[g].armed_at, first_clock));
        end
      end
      collect_errors();
    endfunction

    // A table write that a tclk reset may have cut is either value
    function void cut_writes(tg_group group, longint since);
      bit touched[MAX_CHANNELS][SETS][TYPES];
      foreach (touched[c, s, e]) touched[c][s][e] = 0;
      foreach (group.offset_writes[i]) begin
        offset_write_t w;
        w = group.offset_writes[i];
        if (w.tick >= since) begin
          if (touched[w.channel][w.set][w.edge_type] || !w.old_known) begin
            group.offset_known[w.channel][w.set][w.edge_type] = 0;
            group.offset_uncertain[w.channel][w.set][w.edge_type] = 0;
          end else if (w.old_value != group.offset[w.channel][w.set][w.edge_type]) begin
            group.offset_alt[w.channel][w.set][w.edge_type] = w.old_value;
            group.offset_uncertain[w.channel][w.set][w.edge_type] = 1;
          end
          touched[w.channel][w.set][w.edge_type] = 1;
        end
      end
      foreach (group.period_writes[i]) begin
        if (group.period_writes[i].tick >= since &&
            (!group.period_writes[i].old_known || group.period_writes[i].old_value != group.period_writes[i].new_value))
          group.period_known[group.period_writes[i].set] = 0;
      end
      group.offset_writes.delete();
      group.period_writes.delete();
    endfunction

    function void tclk_reset(longint clock);
      tclk_reset_clock = clock;
      lenient_lo = clock;
      lenient_hi = clock + TCLK_RESET_ACT;
      clear_at = clock + TCLK_RESET_ACT;
    endfunction

    function void tclk_reset_release(longint clock);
      memtest_events.mark(tclk_reset_clock, clock + RESET_SPAN);
      foreach (groups[g]) begin
        groups[g].word_events.mark(tclk_reset_clock, clock + RESET_SPAN);
        for (int c = 0; c < MAX_CHANNELS; c++) groups[g].counter_events[c].mark(tclk_reset_clock, clock + RESET_SPAN);
        groups[g].busy.change(tclk_reset_clock, clock + RESET_SPAN, 0);
      end
      alert.change(tclk_reset_clock, clock + RESET_SPAN, 0);
    endfunction

    function void apply_tclk_reset(longint tick);
      foreach (groups[g]) begin
        cut_writes(groups[g], tclk_reset_clock - CONFIG_SPAN);
        groups[g].clear_burst();
        groups[g].clear_registers();
        groups[g].word_events.mark(tclk_reset_clock, tick + RESET_SPAN);
        groups[g].busy.change(tclk_reset_clock, tick + RESET_SPAN, 0);
      end
      for (longint p = tick + 1; p <= tick + RING - 1; p++) begin
        expect_valid[p % RING] = 0;
        expect_fine[p % RING] = 0;
        expect_alt_mask[p % RING] = 0;
        expect_alt_fine[p % RING] = 0;
      end
      alert.change(tclk_reset_clock, tick + RESET_SPAN, 0);
      if (session_mask != 0) session_tables(session_mask, 0);
      session_mask = 0;
      session_doubt = 0;
      memtest_fail = 0;
      memtest_tested = 0;
      foreach (groups[g]) begin
        groups[g].request_mask = -1;
        groups[g].held = 0;
        groups[g].memtest_done = 0;
        groups[g].memtest_sessions = 0;
      end
      memtest_events.mark(tclk_reset_clock, tick + RESET_SPAN);
      clear_at = -1;
    endfunction

    // Table writes in scan test mode never reach the disabled macros
    function void set_test_mode(bit value);
      foreach (groups[g]) groups[g].test_mode = value;
    endfunction

    function void lclk_reset(longint clock);
      bit doubt;
      doubt = session_mask != 0 && !session_doubt && clock < session_x + SESSION_START + MEMTEST_SPAN;
      foreach (groups[g]) begin
        tg_group group;
        group = groups[g];
        if (clock - group.last_config < CONFIG_SPAN && !(doubt && session_mask[g] && group.last_config == group.request_clock))
          group.error($sformatf("link reset at clock %0d follows a config packet at %0d too closely", clock, group.last_config));
        case (group.state)
          ARMED: begin
            group.state = DRAIN;
            group.discard_after_drain = 0;
            group.link_reset = 1;
            group.busy.mark(clock, clock + LINK_RESET_REACH + DRAIN_SPAN);
          end
          // Pops within reach of the reset may or may not happen, so their
          // vectors must carry no edge. When the burst's last test also lies
          // within reach, the normal end may come first and leave
          // link_reset clear. The bench then settles the bit from a read.
          RUN: begin
            if (group.next_start <= clock + LINK_RESET_REACH) begin
              bit end_due;
              if (group.reset_meets_edges(clock + LINK_RESET_REACH, end_due))
                group.error($sformatf("link reset at clock %0d is too close to the pop at %0d", clock, group.next_start));
              group.busy.mark(clock, clock + LINK_RESET_REACH + DRAIN_SPAN);
              if (end_due) begin
                group.link_doubt = 1;
                group.doubt_clock = clock;
              end
            end
            group.state = DRAIN;
            group.discard_after_drain = 0;
            group.link_reset = 1;
          end
          DRAIN: begin
            if (group.discard_after_drain)
              group.error("link reset while draining after an underrun is not covered by the specification");
          end
          DISCARD: begin
            group.state = IDLE;
            group.busy.change(clock, clock + LINK_RESET_REACH, 0);
          end
          default: ;
        endcase
        group.stream.delete();
        group.word_events.mark(clock, clock + LINK_RESET_REACH);
        if (group.request_mask > 0 && !session_mask[g]) begin
          group.request_mask = -1;
          group.held = 0;
          memtest_events.mark(clock, clock + LINK_RESET_REACH);
        end
      end

      // The model takes the last request at the earliest clock, so the
      // design may still have seen the reset first and cancelled the mask.
      // The tables of the session's macros are then taken as unknown.
      if (doubt) begin
        session_doubt = 1;
        doubt_clock = clock;
        session_tables(session_mask, 0);
        memtest_events.mark(clock, clock + CONFIG_SPAN);
      end
      update_alert(clock, clock + LINK_RESET_REACH);
      collect_errors();
    endfunction

    // Session in doubt settled from the state register: it ran, or the reset
    // cancelled its requests. A request cancelled at the controller has
    // cleared its group's done bit, and one lost in the FIFO has not.
    function void settle_session(bit ran, bit [GROUPS-1:0] done_bits, longint t);
      if (!session_doubt) begin
        errors.push_back($sformatf("clock %0d: no session in doubt to settle", t));
        return;
      end
      session_doubt = 0;
      memtest_events.mark(doubt_clock, t + MEMTEST_SPAN);
      if (ran) begin
        session_tables(session_mask, 1);
        return;
      end
      memtest_fail = fail_before;
      memtest_tested = tested_before;
      sessions_started--;
      foreach (groups[g]) begin
        if (session_mask[g]) begin
          groups[g].request_mask = -1;
          groups[g].held = 0;
          groups[g].memtest_done = done_bits[g];
        end
      end
      session_mask = 0;
    endfunction

    // link_reset in doubt settled from a read of the group word
    function void settle_link_reset(int group, bit seen, longint t);
      if (!groups[group].link_doubt) begin
        errors.push_back($sformatf("clock %0d: link_reset of group %0d is not in doubt", t, group));
        return;
      end
      groups[group].link_doubt = 0;
      groups[group].link_reset = seen;
      update_alert(groups[group].doubt_clock, t + 2);
    endfunction

    function bit link_doubt_open();
      foreach (groups[g]) begin
        if (groups[g].link_doubt) return 1;
      end
      return 0;
    endfunction

    // status_alert, unknown while a link_reset bit is in doubt
    function int alert_at(longint lo, longint hi);
      if (link_doubt_open()) return -1;
      return alert.at(lo, hi);
    endfunction

    // Uncertain offset settled from the pins
    function void resolve(int group, int channel, int set, int edge_type, bit took_old);
      if (!groups[group].offset_uncertain[channel][set][edge_type]) return;
      if (took_old) groups[group].offset[channel][set][edge_type] = groups[group].offset_alt[channel][set][edge_type];
      groups[group].offset_uncertain[channel][set][edge_type] = 0;
    endfunction

    // ONE TCLK CLOCK
    function void tick(longint t);
      int slot;
      slot = int'((t + 1) % RING);
      expect_valid[slot] = 0;
      expect_fine[slot] = 0;
      expect_alt_mask[slot] = 0;
      expect_alt_fine[slot] = 0;

      if (clear_at == t) apply_tclk_reset(t);
      if (session_mask != 0 && t == session_x + SESSION_RELEASE) end_session(t);

      foreach (groups[g]) begin
        tg_group group;
        group = groups[g];

        // group control
        case (group.state)
          IDLE: begin
            while (!group.held && group.stream.size() > 0 && group.stream[0].word[39]) begin
              group.execute(group.stream.pop_front(), t);
              update_alert(t - 1, t + CONFIG_SPAN);
              if (group.held) begin
                group.memtest_done = 0;
                memtest_events.mark(t - 1, t + SESSION_START + MEMTEST_SPAN);
              end
            end
            if (!group.held && group.stream.size() > 0) begin
              group.state = ARMED;
              group.armed_at = t;
              group.word_events.mark(t - 1, t + ARM_SPAN + CONFIG_SPAN);
            end
          end
          RUN: begin
            if (t == group.next_start - 1) begin
              group.decide(t);
              update_alert(t - 1, t + 3);
            end else if (t == group.next_start) begin
              group.pop(t);
              update_alert(t - 8, t + 2);
            end
          end
          DISCARD: begin
            while (group.stream.size() > 0 && !group.stream[0].word[39]) void'(group.stream.pop_front());
            if (group.stream.size() > 0) begin
              group.state = IDLE;
              group.word_events.mark(t - 1, t + CONFIG_SPAN);
              group.busy.change(t - 1, t + CONFIG_SPAN, 0);
            end
          end
          default: ;
        endcase

        // queue insertion and release
        group.insert(t);
        for (int c = 0; c < channels; c++) begin
          for (int i = group.queue[c].size() - 1; i >= 0; i--) begin
            if (group.queue[c][i].release_clock == t) begin
              entry_t entry;
              int bit_index;
              entry = group.queue[c][i];
              bit_index = edge_bit(g, c, entry.edge_type);
              if (expect_valid[slot][bit_index]) group.error($sformatf("two releases of channel %0d type %0d in clock %0d", c, entry.edge_type, t));
              expect_valid[slot][bit_index] = 1;
              expect_fine[slot][10 * bit_index +: 10] = 10'(entry.fine);
              if (entry.alt_fine >= 0) begin
                expect_alt_mask[slot][bit_index] = 1;
                expect_alt_fine[slot][10 * bit_index +: 10] = 10'(entry.alt_fine);
              end
              expect_start[slot][bit_index] = entry.start;
              expect_coarse[slot][bit_index] = entry.coarse;
              expect_set[slot][bit_index] = entry.set;
              group.last_out = t + 1;
              group.queue[c].delete(i);
            end
          end
        end

        // end of drain
        if (group.state == DRAIN && group.queues_empty() && t >= group.last_pop + DRAIN_MIN && t >= group.last_out + 1) begin
          group.word_events.mark(t - 1, t + DRAIN_SPAN);
          if (group.discard_after_drain) begin
            group.state = DISCARD;
          end else begin
            group.state = IDLE;
            group.busy.change(t - 1, t + DRAIN_SPAN, 0);
          end
        end
      end

      schedule_sessions(t);
      if (t % 64 == 0) prune(t - 512);
      collect_errors();
    endfunction

    function void prune(longint oldest);
      alert.prune(oldest);
      memtest_events.prune(oldest);
      foreach (groups[g]) begin
        groups[g].word_events.prune(oldest);
        groups[g].busy.prune(oldest);
        foreach (groups[g].counter_events[c]) groups[g].counter_events[c].prune(oldest);
      end
    endfunction

    // STATUS PORT
    function bit [31:0] status(int address);
      if (address < 'h20) return groups[address[4:3]].counter_word(address % 8);
      if (address < 'h24) return groups[address % 4].status_word();
      if (address == 'h24) return 32'h5447_0100 | 32'(channels);
      if (address == 'h25) return memtest_state();
      if (address == 'h26) return 32'(memtest_fail);
      if (address == 'h27) return 32'(memtest_tested);
      if (address == 'h28) return REVISION;
      return 0;
    endfunction

    // Bits that the specification defines at this width
    function bit [31:0] status_mask(int address);
      bit [31:0] mask;
      mask = 32'hFFFF_FFFF;
      if (address >= 'h20 && address < 'h24) begin
        for (int c = channels; c < MAX_CHANNELS; c++) mask[16 + c] = 0;
        if (groups[address % 4].link_doubt) mask[9] = 0;
      end
      return mask;
    endfunction

    function tg_track status_track(int address);
      if (address < 'h20) return groups[address[4:3]].counter_events[address % 8];
      if (address < 'h24) return groups[address % 4].word_events;
      if (address >= 'h25 && address <= 'h27) return memtest_events;
      return null;
    endfunction

    function bit group_quiet(int group, longint clock);
      if (!groups[group].word_events.quiet_since(clock)) return 0;
      foreach (groups[group].counter_events[c]) begin
        if (!groups[group].counter_events[c].quiet_since(clock)) return 0;
      end
      return groups[group].busy.quiet_since(clock);
    endfunction

    function bit lenient(longint clock);
      return clock >= lenient_lo && clock <= lenient_hi;
    endfunction
  endclass

endpackage
