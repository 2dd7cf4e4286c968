// Event queue of one channel with its edge output registers.
module tg_event_queue #(
  parameter int ENTRIES = 12,
  parameter bit EARLY   = 1'b0          // writes one clock ahead of the insertion clock
) (
  input  logic        clock,
  input  logic        free_clock,       // the tile's clock ahead of its gate
  input  logic        clock_enable,     // the enable of the tile's gate
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        insert,           // insertion clock, or the clock before it if EARLY
  input  logic [3:0]  new_valid,
  input  logic [19:0] new_release,      // release clock of type e in bits 5e+4:5e
  input  logic [39:0] new_fine,
  input  logic [4:0]  release_now,      // number of this clock, modulo 32
  output logic [3:0]  edge_valid,
  output logic [39:0] edge_fine,
  output logic [2:0]  collision_events,
  output logic [2:0]  overflow_events,
  output logic        occupied
);

  // ENTRIES
  // An entry keeps the release clock modulo 32. A queued edge releases within
  // 18 clocks of the clock counter, so the five bits compare exactly.
  logic [ENTRIES-1:0] entry_valid;
  logic [1:0]         entry_type    [ENTRIES];
  logic [4:0]         entry_release [ENTRIES];
  logic [9:0]         entry_fine    [ENTRIES];
  logic [ENTRIES-1:0] releasing;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      releasing[i] = entry_valid[i] && entry_release[i] == release_now;
    end
  end

  // COLLISION
  // Each entry compares its release clock with the new edge of its own type
  // only, so one compare per entry serves all four types.
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] hit [4];
  logic [3:0]         arriving;
  logic [3:0]         collide;
  logic [3:0]         request;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = entry_valid[i] && entry_release[i] == new_release[5*entry_type[i] +: 5];
    end
    for (int e = 0; e < 4; e++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        hit[e][i] = match[i] && entry_type[i] == 2'(e);
      end
      arriving[e] = insert && new_valid[e];
      collide[e] = arriving[e] && |hit[e];
      request[e] = arriving[e] && !(|hit[e]);
    end
  end

  // FREE ENTRY RANKS
  // rank[k] marks the free entry with k free entries below it. An early queue
  // allocates in the clock before the insertion clock, so an entry that
  // releases in this clock counts as free, as it will be in the next one.
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] rank [4];

  assign free = EARLY ? ~entry_valid | releasing : ~entry_valid;

  // Count the free entries up to each entry as "at least 1 to 4" flags, in a
  // prefix tree to keep the count shallow.
  function automatic logic [4:1] join_counts(input logic [4:1] low, input logic [4:1] high);
    join_counts[1] = low[1] | high[1];
    join_counts[2] = low[2] | high[2] | (low[1] & high[1]);
    join_counts[3] = low[3] | high[3] | (low[2] & high[1]) | (low[1] & high[2]);
    join_counts[4] = low[4] | high[4] | (low[3] & high[1]) | (low[2] & high[2]) | (low[1] & high[3]);
  endfunction

  logic [4:1] free_upto [ENTRIES];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      free_upto[i] = {3'b0, free[i]};
    end
    for (int span = 1; span < ENTRIES; span = 2 * span) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if ((i / span) % 2 == 1) begin
          free_upto[i] = join_counts(free_upto[(i / span) * span - 1], free_upto[i]);
        end
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      logic [4:0] below;
      below = i == 0 ? 5'b00001 : {free_upto[i-1], 1'b1};
      for (int k = 0; k < 4; k++) begin
        rank[k][i] = free[i] && below[k] && !below[k+1];
      end
    end
  end

  // ALLOCATION
  logic [ENTRIES-1:0] grant [4];
  logic [3:0]         overflow;

  always_comb begin
    logic [1:0] taken_ranks;
    taken_ranks = 2'd0;
    for (int e = 0; e < 4; e++) begin
      grant[e] = request[e] ? rank[taken_ranks] : '0;
      overflow[e] = request[e] && !(|rank[taken_ranks]);
      taken_ranks = taken_ranks + 2'(request[e]);
    end
  end

  assign collision_events = 3'(collide[0]) + 3'(collide[1]) + 3'(collide[2]) + 3'(collide[3]);
  assign overflow_events = 3'(overflow[0]) + 3'(overflow[1]) + 3'(overflow[2]) + 3'(overflow[3]);

  // RELEASE
  logic [ENTRIES-1:0] release_select [4];
  logic [3:0]         release_valid;
  logic [39:0]        release_fine;

  always_comb begin
    release_fine = '0;
    for (int e = 0; e < 4; e++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        release_select[e][i] = releasing[i] && entry_type[i] == 2'(e);
        if (release_select[e][i]) begin
          release_fine[10*e +: 10] = release_fine[10*e +: 10] | entry_fine[i];
        end
      end
      release_valid[e] = |release_select[e];
    end
  end

  // ENTRY CLOCK GATE
  // The entries load only in a clock in which an edge arrives, so their data
  // registers take the clock in those clocks alone. The gate stands beside
  // the tile's gate, on the free clock and with that gate's enable, so that
  // it adds no stage to the tree. The load conditions stay below, so the
  // gate changes no value.
  logic entry_enable;
  logic entry_clock;

  assign entry_enable = clock_enable && |arriving;

  tg_clock_gate u_entry_gate (
    .clock       (free_clock),
    .enable      (entry_enable),
    .test_enable (test_mode),
    .gated_clock (entry_clock)
  );

  // ENTRY UPDATE
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [3:0] granted;
    logic [3:0] written;
    logic       taken;
    logic [1:0] taken_type;
    logic [4:0] taken_release;
    logic [9:0] written_fine;

    always_comb begin
      taken_release = '0;
      written_fine = '0;
      for (int e = 0; e < 4; e++) begin
        granted[e] = grant[e][i];
        written[e] = grant[e][i] || (arriving[e] && hit[e][i]);
        if (granted[e]) begin
          taken_release = taken_release | new_release[5*e +: 5];
        end
        if (written[e]) begin
          written_fine = written_fine | new_fine[10*e +: 10];
        end
      end
      taken = |granted;
      taken_type = {granted[3] | granted[2], granted[3] | granted[1]};
    end

    always_ff @(posedge clock or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
      end else begin
        entry_valid[i] <= (entry_valid[i] && !releasing[i]) || taken;
      end
    end

    always_ff @(posedge entry_clock) begin
      if (taken) begin
        entry_type[i] <= taken_type;
        entry_release[i] <= taken_release;
      end
      if (|written) begin
        entry_fine[i] <= written_fine;
      end
    end
  end

  // OUTPUT REGISTERS
  // The output registers drive their pins alone, so the idle term takes a
  // register of its own rather than a load on the edge path.
  logic released;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid <= '0;
      edge_fine <= '0;
      released <= 1'b0;
    end else begin
      edge_valid <= release_valid;
      edge_fine <= release_fine;
      released <= |release_valid;
    end
  end

  assign occupied = |entry_valid || released;

endmodule
