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

  function automatic bit [39:0] nop_word();
    return config_word(0, 12'h000, 24'h000000);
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
      period_clamped = 0;
      period_rejected = 0;
      bad_opcode = 0;
    endfunction

    function bit [4:0] sticky();
      return {bad_opcode, period_rejected, period_clamped, link_reset, underrun};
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
          if (channel < channels) begin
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
          end else begin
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
            period_clamped = 0;
            period_rejected = 0;
            bad_opcode = 0;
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
        if (added_overflows[c] != 0 || added_collisions[c] != 0) begin
          overflows[c] = saturate(overflows[c], added_overflows[c]);
          collisions[c] = saturate(collisions[c], added_collisions[c]);
          counter_events[c].mark(tick - 1, tick + 2);
        end
      end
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

    function new(int channel_count);
      channels = channel_count;
      foreach (groups[g]) groups[g] = new(g, channel_count);
      alert = new(0);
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
      clear_at = -1;
    endfunction

    function void lclk_reset(longint clock);
      foreach (groups[g]) begin
        tg_group group;
        group = groups[g];
        if (clock - group.last_config < CONFIG_SPAN)
          group.error($sformatf("link reset at clock %0d follows a config packet at %0d too closely", clock, group.last_config));
        case (group.state)
          ARMED: begin
            group.state = DRAIN;
            group.discard_after_drain = 0;
            group.link_reset = 1;
            group.busy.mark(clock, clock + LINK_RESET_REACH + DRAIN_SPAN);
          end
          RUN: begin
            if (group.next_start <= clock + LINK_RESET_REACH)
              group.error($sformatf("link reset at clock %0d is too close to the pop at %0d", clock, group.next_start));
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
      end
      update_alert(clock, clock + LINK_RESET_REACH);
      collect_errors();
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

      foreach (groups[g]) begin
        tg_group group;
        group = groups[g];

        // group control
        case (group.state)
          IDLE: begin
            while (group.stream.size() > 0 && group.stream[0].word[39]) begin
              group.execute(group.stream.pop_front(), t);
              update_alert(t - 1, t + CONFIG_SPAN);
            end
            if (group.stream.size() > 0) begin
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

      if (t % 64 == 0) prune(t - 512);
      collect_errors();
    endfunction

    function void prune(longint oldest);
      alert.prune(oldest);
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
      return 0;
    endfunction

    // Bits that the specification defines at this width
    function bit [31:0] status_mask(int address);
      bit [31:0] mask;
      mask = 32'hFFFF_FFFF;
      if (address >= 'h20 && address < 'h24) begin
        for (int c = channels; c < MAX_CHANNELS; c++) mask[16 + c] = 0;
      end
      return mask;
    endfunction

    function tg_track status_track(int address);
      if (address < 'h20) return groups[address[4:3]].counter_events[address % 8];
      if (address < 'h24) return groups[address % 4].word_events;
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
