package tg_memory_probe;
  import tg_model::*;

  // FAULT CLASSES
  typedef enum int {
    STUCK,                 // bit stays at value
    NO_RISE,               // bit written from 0 to 1 stays 0
    NO_FALL,               // bit written from 1 to 0 stays 1
    ALSO_WRITES,           // a write to address also writes other
    WORD_COUPLING,         // a rising bit of address sets that bit of other
    BIT_COUPLING,          // a rising bit of address forces its bit other_bit to value
    MASKED_WRITTEN,        // a masked bit of address is written anyway
    UNMASKED_KEPT          // an unmasked bit of address keeps its value
  } fault_kind_t;

  typedef struct {
    int          macro_index;       // 4g+m for offset macros, 16+k for period macros
    fault_kind_t kind;
    int          address;
    int          other;
    int          bit_index;
    int          other_bit;
    bit          value;
  } fault_t;

  // SESSIONS AT THE MACRO PINS
  // Edges count tclk rising edges from the start, as the bench's clock does.
  typedef struct {
    int     macro_index;
    longint enable_rise;        // edge at which A_BIST_EN rose
    longint enable_fall;
    longint first_access;       // edge at which the macro took its first access
    longint last_access;
    int     accesses;
    int     wrong_accesses;
    int     missing_at_end;     // steps with an access that never came, after the last access
  } session_t;

  fault_t        faults[$];
  session_t      sessions[$];
  string         problems[$];
  int            assertion_failures;    // each also stops the run with $error
  memtest_step_t steps[$];
  int            functional_accesses[MACROS];

  function automatic void prepare();
    if (steps.size() == 0) memtest_sequence(steps);
  endfunction

  // The macro's index in the status bits, from its instance path
  function automatic int macro_index(string path);
    int group;
    int bank;
    int period;
    period = tg_probe::index_after(path, "g_period[");
    if (period >= 0) return 16 + period;
    group = tg_probe::index_after(path, "g_group[");
    bank = tg_probe::index_after(path, "g_bank[");
    if (group < 0 || bank < 0) return -1;
    return 4 * group + bank;
  endfunction

endpackage

module tg_macro_probe #(
  parameter int WIDTH = 64
) (
  input logic             clock,
  input logic             bist_enable,
  input logic             bist_memory_enable,
  input logic             bist_write_enable,
  input logic             bist_read_enable,
  input logic [7:0]       bist_address,
  input logic [WIDTH-1:0] bist_data,
  input logic [WIDTH-1:0] bist_mask,
  input logic             memory_enable,
  input logic             write_enable,
  input logic             read_enable,
  input logic [7:0]       address,
  input logic [WIDTH-1:0] data,
  input logic [WIDTH-1:0] mask
);
  import tg_memory_probe::*;

  int     index;
  longint edge_number = 0;

  initial begin
    index = macro_index($sformatf("%m"));
    if (index < 0) problems.push_back($sformatf("no status bit for the macro at %m"));
    prepare();
  end

  // PINS AT THE COMING EDGE
  // The pins are taken at the falling edge and judged at the rising edge
  // that follows. Read at the rising edge itself, they could show the
  // design's old or new values, as the simulator orders the processes.
  bit               taken = 0;
  logic             pin_bist_enable;
  logic             pin_enabled;            // either port's enable
  logic [2:0]       pin_functional;         // A_MEN, A_WEN, A_REN
  logic [2:0]       pin_bist;               // A_BIST_MEN, A_BIST_WEN, A_BIST_REN
  logic             pin_bist_write;
  logic             pin_bist_read;
  logic             pin_access;             // through the port that A_BIST_EN selects
  logic             pin_write;
  logic [7:0]       pin_address;
  logic [WIDTH-1:0] pin_data;
  logic [WIDTH-1:0] pin_mask;
  logic [WIDTH-1:0] pin_bist_data;
  logic [WIDTH-1:0] pin_bist_mask;
  bit               pin_reset;              // the bench's tclk reset pin low

  // the word ahead of a write, and its write
  bit               wrote = 0;
  bit [7:0]         write_address;
  logic [WIDTH-1:0] write_data;
  logic [WIDTH-1:0] write_mask;
  logic [WIDTH-1:0] word_before;

  always @(negedge clock) begin
    logic mux_memory_enable;
    logic mux_write_enable;
    logic mux_read_enable;
    apply_faults();

    mux_memory_enable = (bist_enable === 1'b1) ? bist_memory_enable : memory_enable;
    mux_write_enable = (bist_enable === 1'b1) ? bist_write_enable : write_enable;
    mux_read_enable = (bist_enable === 1'b1) ? bist_read_enable : read_enable;
    pin_bist_enable = bist_enable;
    pin_enabled = memory_enable === 1'b1 || bist_memory_enable === 1'b1;
    pin_functional = {memory_enable, write_enable, read_enable};
    pin_bist = {bist_memory_enable, bist_write_enable, bist_read_enable};
    pin_bist_write = bist_enable === 1'b1 && bist_memory_enable === 1'b1 && bist_write_enable === 1'b1;
    pin_bist_read = bist_enable === 1'b1 && bist_memory_enable === 1'b1 && bist_read_enable === 1'b1 && bist_write_enable === 1'b0;
    pin_access = mux_memory_enable === 1'b1 && (mux_write_enable === 1'b1 || mux_read_enable === 1'b1);
    pin_write = mux_write_enable === 1'b1;
    pin_address = (bist_enable === 1'b1) ? bist_address : address;
    pin_data = (bist_enable === 1'b1) ? bist_data : data;
    pin_mask = (bist_enable === 1'b1) ? bist_mask : mask;
    pin_bist_data = bist_data;
    pin_bist_mask = bist_mask;
    pin_reset = tg_tb.tclk_rst_n !== 1'b1;
    taken = 1;

    wrote = mux_memory_enable === 1'b1 && mux_write_enable === 1'b1;
    write_address = pin_address;
    write_data = pin_data;
    write_mask = pin_mask;
    word_before = i_SRAM_1P_behavioral_bm_bist.memory[pin_address];
  end

  // PORT SELECT RULE
  // A_BIST_EN picks the port that carries an access, and the other port's
  // enables must be low, because the Liberty charges an access at each port
  // whose enables are high. Only the first breaches of a macro are printed,
  // since a wrong wrapper breaks the rule at every access of a session.
  int port_breaches = 0;

  function automatic void port_breach(string text);
    port_breaches++;
    assertion_failures++;
    if (port_breaches <= 3) $error("MISMATCH at clock %0d: macro %0d %s", edge_number, index, text);
  endfunction

  // PIN RULES
  // A_BIST_DIN and A_BIST_BM keep their value across every edge at which the
  // macro writes through its BIST port, and A_BIST_EN across every edge at
  // which the macro is enabled and the edge before it. The constraints take
  // the hold checks on these pins back by a clock on that account.
  logic             previous_enable;
  logic             previous_enabled;
  logic             previous_write;
  logic [WIDTH-1:0] previous_data;
  logic [WIDTH-1:0] previous_mask;
  bit               have_previous = 0;

  // The fail flag takes the compare of a BIST read two edges after it, and
  // the constraints give the path from the pattern registers through the
  // data decoder three clocks, so A_BIST_DIN must stand still at the read's
  // edge and the next. A tclk reset drops the compare.
  logic [WIDTH-1:0] data_one_back;
  logic [WIDTH-1:0] data_two_back;
  bit               read_one_back = 0;
  bit               read_two_back = 0;
  bit               reset_one_back = 0;

  always @(posedge clock) begin
    edge_number++;
    if (taken) begin
      if (pin_bist_enable === 1'b1)
        assert (pin_functional === 3'b000)
        else port_breach($sformatf("A_MEN, A_WEN, A_REN at %b with A_BIST_EN high", pin_functional));
      if (pin_bist_enable === 1'b0)
        assert (pin_bist === 3'b000)
        else port_breach($sformatf("A_BIST_MEN, A_BIST_WEN, A_BIST_REN at %b with A_BIST_EN low", pin_bist));
      if (have_previous) begin
        if (pin_bist_enable !== previous_enable)
          assert (previous_enabled !== 1'b1 && pin_enabled !== 1'b1)
          else begin
            $error("MISMATCH at clock %0d: macro %0d A_BIST_EN changed at edge %0d, with the macro enabled at that edge or the next",
                   edge_number, index, edge_number - 1);
            assertion_failures++;
          end
        if (pin_bist_data !== previous_data || pin_bist_mask !== previous_mask)
          assert (previous_write !== 1'b1)
          else begin
            $error("MISMATCH at clock %0d: macro %0d A_BIST_DIN or A_BIST_BM changed at edge %0d, at which it writes",
                   edge_number, index, edge_number - 1);
            assertion_failures++;
          end
      end
      if (read_two_back && !reset_one_back && !pin_reset)
        assert (data_two_back === data_one_back && data_one_back === pin_bist_data)
        else begin
          $error("MISMATCH at clock %0d: macro %0d A_BIST_DIN changed at edge %0d ahead of the compare of its read at edge %0d",
                 edge_number, index, data_two_back !== data_one_back ? edge_number - 2 : edge_number - 1, edge_number - 2);
          assertion_failures++;
        end
      previous_enable = pin_bist_enable;
      previous_enabled = pin_enabled;
      previous_write = pin_bist_write;
      previous_data = pin_bist_data;
      previous_mask = pin_bist_mask;
      have_previous = 1;
      read_two_back = read_one_back;
      read_one_back = pin_bist_read === 1'b1;
      data_two_back = data_one_back;
      data_one_back = pin_bist_data;
      reset_one_back = pin_reset;
    end
  end

  // ACCESSES OF A SESSION
  session_t session;
  bit       in_session = 0;

  function automatic string describe(bit write, bit [7:0] address, bit [63:0] data, bit [63:0] mask);
    if (!write) return $sformatf("read of 0x%02h", address);
    return $sformatf("write of 0x%02h data 0x%0h mask 0x%0h", address, data[WIDTH-1:0], mask[WIDTH-1:0]);
  endfunction

  always @(posedge clock) begin
    if (taken && pin_bist_enable === 1'b1 && !in_session) begin
      in_session = 1;
      session = '{macro_index: index, enable_rise: edge_number - 1, enable_fall: -1, first_access: -1,
                  last_access: -1, accesses: 0, wrong_accesses: 0, missing_at_end: 0};
    end
    if (in_session && pin_bist_enable !== 1'b1) begin
      in_session = 0;
      session.enable_fall = edge_number - 1;
      sessions.push_back(session);
    end else if (in_session) begin
      if (pin_access && session.first_access < 0) session.first_access = edge_number;
      if (session.first_access >= 0) begin
        longint offset;
        bit     wanted;
        offset = edge_number - session.first_access;
        wanted = offset < steps.size() && steps[offset].access;
        if (pin_access) begin
          session.accesses++;
          session.last_access = edge_number;
        end

        // A tclk reset may stop the accesses, so a missing one is judged
        // only when a later access shows a hole.
        if (wanted && !pin_access) begin
          session.missing_at_end++;
        end else if (pin_access && session.missing_at_end > 0) begin
          session.wrong_accesses++;
          if (session.wrong_accesses <= 3)
            problems.push_back($sformatf("macro %0d: %0d accesses missing before edge %0d", index, session.missing_at_end, edge_number));
          session.missing_at_end = 0;
        end
        if (pin_access && !wanted) begin
          session.wrong_accesses++;
          if (session.wrong_accesses <= 3)
            problems.push_back($sformatf("macro %0d: an access at edge %0d, step %0d of the session, where none belongs", index, edge_number, offset));
        end else if (pin_access) begin
          bit        write;
          bit [63:0] data;
          bit [63:0] mask;
          write = pin_write === 1'b1;
          data = 0;
          mask = 0;
          if (write) begin
            data[WIDTH-1:0] = pin_data;
            mask[WIDTH-1:0] = pin_mask;
          end
          if (write !== steps[offset].write || pin_address !== steps[offset].address ||
              (write && (data[WIDTH-1:0] !== steps[offset].data[WIDTH-1:0] || mask[WIDTH-1:0] !== steps[offset].mask[WIDTH-1:0]))) begin
            session.wrong_accesses++;
            if (session.wrong_accesses <= 3)
              problems.push_back($sformatf("macro %0d: %s at edge %0d, step %0d wants a %s", index,
                                           describe(write, pin_address, data, mask), edge_number, offset,
                                           describe(steps[offset].write, steps[offset].address, steps[offset].data, steps[offset].mask)));
          end
        end
      end
    end else if (taken && pin_access) begin
      functional_accesses[index]++;
    end
  end

  // FAULTS
  // A write is taken at the rising edge, so the faulty cells are set at the
  // falling edge that follows, ahead of the next access and ahead of taking
  // the pins for it. A cell that no write reaches holds 0 rather than X,
  // which no compare would flag.
  function automatic void apply_faults();
    foreach (faults[f]) begin
      if (faults[f].macro_index == index) begin
        fault_t           fault;
        bit [7:0]         address;
        bit [7:0]         other;
        logic [WIDTH-1:0] word;
        logic [WIDTH-1:0] other_word;
        bit               at_address;
        bit               rose;
        fault = faults[f];
        address = fault.address[7:0];
        other = fault.other[7:0];
        at_address = wrote && write_address == address;
        word = i_SRAM_1P_behavioral_bm_bist.memory[address];
        other_word = i_SRAM_1P_behavioral_bm_bist.memory[other];
        rose = at_address && word_before[fault.bit_index] === 1'b0 && word[fault.bit_index] === 1'b1;
        case (fault.kind)
          STUCK: word[fault.bit_index] = fault.value;
          NO_RISE: if (rose) word[fault.bit_index] = 1'b0;
          NO_FALL:
            if (at_address && word_before[fault.bit_index] === 1'b1 && word[fault.bit_index] === 1'b0)
              word[fault.bit_index] = 1'b1;
          ALSO_WRITES: if (at_address) other_word = (other_word & ~write_mask) | (write_data & write_mask);
          WORD_COUPLING: if (rose) other_word[fault.bit_index] = 1'b1;
          BIT_COUPLING: if (rose) word[fault.other_bit] = fault.value;
          MASKED_WRITTEN: if (at_address && write_mask[fault.bit_index] === 1'b0) word[fault.bit_index] = write_data[fault.bit_index];
          UNMASKED_KEPT:
            if (at_address && write_mask[fault.bit_index] === 1'b1) word[fault.bit_index] = word_before[fault.bit_index] === 1'b1;
          default: ;
        endcase
        if (fault.kind == ALSO_WRITES || fault.kind == WORD_COUPLING) i_SRAM_1P_behavioral_bm_bist.memory[other] = other_word;
        else i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
      end
    end
  endfunction

`ifdef TG_BENCH_BIST_PIN_SLIP
  // A_BIST_DIN of offset macro 0 of group 0 turns over right after the
  // first edge at which it writes, so that the pin rule must fail.
  bit               slipped = 0;
  logic [WIDTH-1:0] turned;

  always @(posedge clock) begin
    if (taken && !slipped && index == 0 && pin_bist_write === 1'b1) begin
      slipped = 1;
      turned = ~pin_bist_data;
      #0.5;
      force i_SRAM_1P_behavioral_bm_bist.A_BIST_DIN = turned;
      $display("forced: macro 0 A_BIST_DIN turned over after edge %0d, at which it writes", edge_number);
      @(posedge clock);
      #0.5;
      release i_SRAM_1P_behavioral_bm_bist.A_BIST_DIN;
    end
  end
`endif

endmodule

// The probes stand beside the kit's functional model, whose array they
// reach by its instance name. A probe bound into that model itself lost its
// writes to the 32-bit array in the simulator.
bind RM_IHPSG13_1P_256x64_c2_bm_bist tg_macro_probe #(.WIDTH(64)) u_macro_probe (
  .clock              (A_CLK),
  .bist_enable        (A_BIST_EN),
  .bist_memory_enable (A_BIST_MEN),
  .bist_write_enable  (A_BIST_WEN),
  .bist_read_enable   (A_BIST_REN),
  .bist_address       (A_BIST_ADDR),
  .bist_data          (A_BIST_DIN),
  .bist_mask          (A_BIST_BM),
  .memory_enable      (A_MEN),
  .write_enable       (A_WEN),
  .read_enable        (A_REN),
  .address            (A_ADDR),
  .data               (A_DIN),
  .mask               (A_BM)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist tg_macro_probe #(.WIDTH(32)) u_macro_probe (
  .clock              (A_CLK),
  .bist_enable        (A_BIST_EN),
  .bist_memory_enable (A_BIST_MEN),
  .bist_write_enable  (A_BIST_WEN),
  .bist_read_enable   (A_BIST_REN),
  .bist_address       (A_BIST_ADDR),
  .bist_data          (A_BIST_DIN),
  .bist_mask          (A_BIST_BM),
  .memory_enable      (A_MEN),
  .write_enable       (A_WEN),
  .read_enable        (A_REN),
  .address            (A_ADDR),
  .data               (A_DIN),
  .mask               (A_BM)
);

// POPS AT THE TILE PORT
// The launch pipeline holds a vector's base for one clock only, which is
// enough because a running group pops at most every second clock (the
// proof of the late_base_enable mutant assumes it).
module tg_pop_rule (
  input logic       tclk,
  input logic       rst_n,
  input logic       pf_taken,
  input logic [2:0] state
);

  int     tile;
  longint clock_number = 0;
  logic   previous_taken = 1'b0;
  logic   previous_run = 1'b0;

  initial tile = tg_probe::index_after($sformatf("%m"), "u_tile");

  // Sampled at the falling edge, where the tile's registers have settled
  always @(negedge tclk) begin
    logic run;
    clock_number++;
    run = state === 3'd2;
    if (rst_n === 1'b1)
      assert (!(pf_taken === 1'b1 && previous_taken === 1'b1 && (run || previous_run)))
      else begin
        $error("MISMATCH at clock %0d: tile %0d pops in two clocks in a row while running", clock_number, tile);
        tg_memory_probe::assertion_failures++;
      end
    previous_taken = rst_n === 1'b1 && pf_taken === 1'b1;
    previous_run = run;
  end

endmodule

bind tg_tile tg_pop_rule u_pop_rule (
  .tclk     (tclk),
  .rst_n    (rst_n),
  .pf_taken (pf_taken),
  .state    (state)
);

`ifdef TG_BENCH_CLOSE_POPS
// TWO POPS IN A ROW
// Forces tile 0's pf_taken high in the clock after one of its pops in a
// burst, so that the pop rule must fail.
module tg_close_pops;

  initial begin
    wait (tg_tb.dut.u_tile0.state === 3'd2);
    repeat (20) @(posedge tg_tb.tclk);
    while (tg_tb.dut.u_tile0.pf_taken !== 1'b1) @(posedge tg_tb.tclk);
    #1.0;
    force tg_tb.dut.u_tile0.pf_taken = 1'b1;
    $display("forced: tile 0 pf_taken high in the clock after a pop, at clock %0d", tg_tb.cycle);
    @(posedge tg_tb.tclk);
    #1.0;
    release tg_tb.dut.u_tile0.pf_taken;
  end

endmodule

bind tg_tb tg_close_pops u_close_pops ();
`endif

`ifdef TG_BENCH_LATE_PATTERN
// PATTERN TURNED BEFORE A COMPARE
// Flips data_invert of group 0's first pattern registers right after the
// edge ahead of a compare in mid-session, so that A_BIST_DIN of offset
// macros 0 and 1 changes one edge after their read and the compare rule at
// their pins must fail.
module tg_late_pattern;

  logic turned;

  initial begin
    wait (tg_tb.dut.g_group[0].u_slice.stage.compare === 1'b1);
    repeat (1000) @(posedge tg_tb.tclk);
    forever begin
      @(posedge tg_tb.tclk);
      #0.5;
      if (tg_tb.dut.g_group[0].u_slice.stage.compare === 1'b1) break;
    end
    turned = !tg_tb.dut.g_group[0].u_slice.g_port[0].u_port.data_invert;
    force tg_tb.dut.g_group[0].u_slice.g_port[0].u_port.data_invert = turned;
    $display("forced: group 0 port 0 data_invert turned over in the clock before a compare, at clock %0d", tg_tb.cycle);
    @(posedge tg_tb.tclk);
    #0.5;
    release tg_tb.dut.g_group[0].u_slice.g_port[0].u_port.data_invert;
  end

endmodule

bind tg_tb tg_late_pattern u_late_pattern ();
`endif
