module tg_model_tb;
  import tg_model::*;

  typedef struct {
    longint clock;
    int     bit_index;
    int     fine;
  } seen_t;

  tg_reference model;
  seen_t seen[$];
  longint clock;
  int failures;

  function automatic void check(bit condition, string text);
    if (!condition) begin
      $display("MODEL CHECK FAILED: %s", text);
      failures++;
    end
  endfunction

  function automatic void run_until(longint last);
    while (clock < last) begin
      clock++;
      model.tick(clock);
      for (int b = 0; b < EDGE_BITS; b++) begin
        if (model.expect_valid[(clock + 1) % RING][b])
          seen.push_back('{clock: clock + 1, bit_index: b, fine: int'(model.expect_fine[(clock + 1) % RING][10 * b +: 10])});
      end
    end
    foreach (model.errors[i]) check(0, model.errors[i]);
    model.errors.delete();
  endfunction

  function automatic void expect_edges(seen_t wanted[$], string name);
    check(seen.size() == wanted.size(), $sformatf("%s: %0d edges, expected %0d", name, seen.size(), wanted.size()));
    foreach (wanted[i]) begin
      bit found;
      found = 0;
      foreach (seen[j]) begin
        if (seen[j] == wanted[i]) found = 1;
      end
      check(found, $sformatf("%s: missing edge clock %0d bit %0d fine %0d", name, wanted[i].clock, wanted[i].bit_index, wanted[i].fine));
    end
    seen.delete();
  endfunction

  function automatic void start_burst(int group, longint first_clock);
    bit [3:0] mask;
    run_until(first_clock - SYNC_TO_T0 - 2);
    check(model.groups[group].state == ARMED, "group armed before sync");
    mask = 0;
    mask[group] = 1;
    model.sync(first_clock, mask);
  endfunction

  initial begin
    int coarse;
    int fine;
    seen_t wanted[$];
    failures = 0;
    clock = 0;

    // EDGE RULE
    edge_time(16'hFFE0, 16'h0000, coarse, fine);
    check(coarse == 1 && fine == 0, "0xFFE0 + 0 gives coarse 1 fine 0");
    edge_time(16'hFFDF, 16'h0000, coarse, fine);
    check(coarse == 0 && fine == 1023, "0xFFDF + 0 gives coarse 0 fine 1023");
    edge_time(16'hFFFF, 16'hFFFF, coarse, fine);
    check(coarse == 17 && fine == 0, "0xFFFF + 0xFFFF gives coarse 17 fine 0");
    edge_time(16'h001F, 16'h0000, coarse, fine);
    check(coarse == 0 && fine == 0, "0x001F rounds down");
    edge_time(16'h0020, 16'h0000, coarse, fine);
    check(coarse == 0 && fine == 1, "0x0020 rounds up");
    edge_time(16'h8000, 16'h0800, coarse, fine);
    check(coarse == 1 && fine == 0, "0.5 + 0.5 gives one clock");
    edge_time(16'h0000, 16'h0001, coarse, fine);
    check(coarse == 0 && fine == 0, "offset 1/4096 rounds to fine 0");
    edge_time(16'h0010, 16'h0001, coarse, fine);
    check(coarse == 0 && fine == 1, "0x0010 + 1/4096 rounds to fine 1");

    // COLLISION
    // Vector 0 (set 1, offset 2.0) and vector 1 (set 2, offset 1/256) of channel 0
    // both release type 0 in clock T0 + 11, so only vector 1 reaches the pins.
    model = new(8);
    model.accept(0, period_word(1, 24'h020000), 0);
    model.accept(0, period_word(2, 24'h020000), 0);
    model.accept(0, offset_word(0, 1, 0, 16'h2000), 0);
    model.accept(0, offset_word(0, 2, 0, 16'h0010), 0);
    model.accept(0, vector_word(1, 32'h0000_0001), 0);
    model.accept(0, vector_word(2, 32'h0000_0001), 0);
    model.accept(0, nop_word(), 0);
    start_burst(0, 100);
    run_until(200);
    wanted = '{'{clock: 112, bit_index: 0, fine: 4}};
    expect_edges(wanted, "collision");
    check(model.groups[0].collisions[0] == 1, "collision counted");
    check(model.groups[0].overflows[0] == 0, "no overflow");
    check(model.status(0) == 32'h0001_0000, "collision counter word");
    check(model.groups[0].state == IDLE, "group idle after the burst");

    // OVERFLOW
    // Period 2.0, all four types of channel 1 at offset 15.0: each edge holds its
    // entry for clocks S+9 to S+24. Vectors 0 to 2 fill the twelve entries,
    // vectors 3 to 8 find none (vector 8 inserts in the clock that releases
    // vector 0), and vector 9 takes the freed entries.
    model = new(8);
    model.accept(1, period_word(3, 24'h020000), 0);
    for (int e = 0; e < 4; e++) model.accept(1, offset_word(1, 3, e, 16'hF000), 0);
    for (int n = 0; n < 10; n++) model.accept(1, vector_word(3, 32'h0000_00F0), 0);
    model.accept(1, nop_word(), 0);
    start_burst(1, 300);
    run_until(400);
    wanted.delete();
    for (int e = 0; e < 4; e++) begin
      wanted.push_back('{clock: 325, bit_index: 4 * 9 + e, fine: 0});
      wanted.push_back('{clock: 327, bit_index: 4 * 9 + e, fine: 0});
      wanted.push_back('{clock: 329, bit_index: 4 * 9 + e, fine: 0});
      wanted.push_back('{clock: 343, bit_index: 4 * 9 + e, fine: 0});
    end
    expect_edges(wanted, "overflow");
    check(model.groups[1].overflows[1] == 24, $sformatf("24 overflows, model has %0d", model.groups[1].overflows[1]));
    check(model.status('h09) == 32'h0000_0018, "overflow counter word");


    // ALLOCATION ORDER
    // Ten entries taken by vectors 0 to 2 leave two for vector 3, which go to
    // types 0 and 1; types 2 and 3 are dropped.
    model = new(8);
    model.accept(2, period_word(4, 24'h020000), 0);
    for (int e = 0; e < 4; e++) model.accept(2, offset_word(2, 4, e, 16'hF000), 0);
    model.accept(2, vector_word(4, 32'h0000_0F00), 0);
    model.accept(2, vector_word(4, 32'h0000_0F00), 0);
    model.accept(2, vector_word(4, 32'h0000_0300), 0);
    model.accept(2, vector_word(4, 32'h0000_0F00), 0);
    model.accept(2, nop_word(), 0);
    start_burst(2, 500);
    run_until(600);
    wanted.delete();
    for (int e = 0; e < 4; e++) begin
      wanted.push_back('{clock: 525, bit_index: 4 * 18 + e, fine: 0});
      wanted.push_back('{clock: 527, bit_index: 4 * 18 + e, fine: 0});
    end
    for (int e = 0; e < 2; e++) begin
      wanted.push_back('{clock: 529, bit_index: 4 * 18 + e, fine: 0});
      wanted.push_back('{clock: 531, bit_index: 4 * 18 + e, fine: 0});
    end
    expect_edges(wanted, "allocation order");
    check(model.groups[2].overflows[2] == 2, "two overflows");

    // UNDERRUN AND DISCARD
    // Period 4.0: vector 1 arrives after its test at T0 + 3, so the burst ends
    // after vector 0; vector 1 is discarded and the late NOP returns to IDLE.
    model = new(8);
    model.accept(3, period_word(5, 24'h040000), 0);
    model.accept(3, offset_word(0, 5, 3, 16'hFFFF), 0);
    model.accept(3, mode_word(1, 8'h08), 0);
    model.accept(3, vector_word(5, 32'h0000_0008), 0);
    start_burst(3, 700);
    run_until(710);
    model.accept(3, vector_word(5, 32'h0000_0008), 710);
    run_until(740);
    check(model.groups[3].state == DISCARD, "discard after the underrun");
    model.accept(3, nop_word(), 740);
    run_until(800);
    wanted = '{'{clock: 700 + 16 + 10, bit_index: 4 * 24 + 3, fine: 0}};
    expect_edges(wanted, "underrun");
    check(model.groups[3].state == IDLE, "idle after the NOP");
    check(model.groups[3].underrun && model.groups[3].underrun_index == 1, "underrun at vector 1");
    check(model.status('h23) == 32'h08FF_0100, $sformatf("group word after underrun %h", model.status('h23)));

    // BAD OPCODE, REJECTED PERIOD, CLEAR
    model = new(8);
    model.accept(0, config_word(6, 0, 0), 0);
    model.accept(0, period_word(7, 24'h01FFFF), 0);
    run_until(810);
    check(model.status('h20) == 32'h0FFF_1800, $sformatf("sticky bits %h", model.status('h20)));
    check(!model.groups[0].period_known[7], "rejected period not written");
    model.accept(0, clear_word(0, 1), 810);
    run_until(820);
    check(model.status('h20) == 32'h0FFF_0000, "sticky bits cleared");
    check(model.status('h24) == 32'h5447_0108, "identification");

    // TEST MODE
    // The macros are disabled, so table writes are lost, while a period below
    // 2.0 is still rejected by the decoder.
    model = new(8);
    model.accept(1, period_word(9, 24'h030000), 820);
    model.accept(1, offset_word(2, 9, 1, 16'h1234), 820);
    run_until(830);
    model.set_test_mode(1);
    model.accept(1, period_word(9, 24'h050000), 830);
    model.accept(1, offset_word(2, 9, 1, 16'h4321), 830);
    model.accept(1, period_word(10, 24'h010000), 830);
    run_until(840);
    model.set_test_mode(0);
    check(model.groups[1].period[9] == 24'h030000, "period write in test mode is lost");
    check(model.groups[1].offset[2][9][1] == 16'h1234, "offset write in test mode is lost");
    check(model.groups[1].period_rejected, "period below 2.0 rejected in test mode");

    // STICKY OVERFLOW
    // The overflow case of above once more: bit 13 of the group word sets
    // with the counter, in the group's word alone, and a counter word keeps
    // bit 13 of its count.
    model = new(8);
    model.accept(1, period_word(3, 24'h020000), 840);
    for (int e = 0; e < 4; e++) model.accept(1, offset_word(1, 3, e, 16'hF000), 840);
    for (int n = 0; n < 10; n++) model.accept(1, vector_word(3, 32'h0000_00F0), 840);
    model.accept(1, nop_word(), 840);
    start_burst(1, 900);
    run_until(1000);
    seen.delete();
    check(model.status('h09) == 32'h0000_0018, "overflow counter word");
    check(model.status('h21) == 32'h0FFF_2000, $sformatf("group word after overflow %h", model.status('h21)));
    for (int g = 0; g < 4; g++) begin
      if (g != 1) check(!model.status('h20 + g)[13], $sformatf("group %0d word without overflow", g));
    end
    check(!model.status('h09)[13], "counter word bit 13 is count bit 13");
    check(model.alert.value == 0, "alert without the overflow bit");
    model.accept(1, clear_word(1, 0), 1000);
    run_until(1250);
    check(model.status('h09) == 0 && model.status('h21)[13], "counter clear keeps bit 13");
    model.lclk_reset(1250);
    run_until(1260);
    check(model.status('h21)[13], "lclk reset keeps bit 13");
    model.accept(1, clear_word(0, 1), 1260);
    run_until(1270);
    check(model.status('h21) == 32'h0FFF_0000, "sticky clear clears bit 13");

    // A saturated counter sets the bit again.
    model.groups[1].overflows[1] = 16'hFFFF;
    for (int n = 0; n < 10; n++) model.accept(1, vector_word(3, 32'h0000_00F0), 1270);
    model.accept(1, nop_word(), 1270);
    start_burst(1, 1350);
    run_until(1450);
    seen.delete();
    check(model.status('h09) == 32'h0000_FFFF, "overflow counter saturated");
    check(model.status('h21) == 32'h0FFF_2000, $sformatf("group word after a saturated overflow %h", model.status('h21)));
    model.tclk_reset(1450);
    run_until(1450 + TCLK_RESET_ACT + 4);
    model.tclk_reset_release(clock);
    check(model.status('h21) == 32'h0FFF_0000, "tclk reset clears bit 13");

    // LCLK RESET IN RUN
    // Far from every pop the reset ends the burst with link_reset and no
    // underrun.
    model = new(8);
    model.accept(2, period_word(21, 24'hC80000), 1500);
    model.accept(2, offset_word(0, 21, 0, 16'h0000), 1500);
    for (int n = 0; n < 3; n++) model.accept(2, vector_word(21, 32'h0000_0001), 1500);
    model.accept(2, nop_word(), 1500);
    start_burst(2, 1800);
    run_until(1810);
    model.lclk_reset(1810);
    check(!model.groups[2].link_doubt, "no doubt far from a pop");
    run_until(1900);
    seen.delete();
    check(model.status('h22) == 32'h0FFF_0200, $sformatf("group word after a link reset in RUN %h", model.status('h22)));

    // Within reach of the burst's end test the normal end may come first,
    // so link_reset stays unknown until a read settles it. Vectors whose
    // pops the reset may cut must carry no edge.
    for (int trial = 0; trial < 3; trial++) begin
      longint base;
      base = 2000 + 300 * trial;
      model = new(8);
      model.accept(0, period_word(20, 24'h030000), base);
      model.accept(0, offset_word(0, 20, 0, 16'h0000), base);
      for (int n = 0; n < 12; n++) model.accept(0, vector_word(20, (n < 6 || trial == 2) ? 32'h0000_0001 : 32'h0), base);
      model.accept(0, nop_word(), base);
      start_burst(0, base + 100);
      run_until(base + 130);
      model.lclk_reset(base + 130);
      if (trial == 2) begin
        check(model.errors.size() != 0, "an edge within reach of the link reset is refused");
        model.errors.delete();
        continue;
      end
      check(model.groups[0].link_doubt && !model.status_mask('h20)[9], "link_reset in doubt near the end test");
      check(model.alert_at(base + 140, base + 150) == -1, "alert unknown while link_reset is in doubt");
      run_until(base + 200);
      seen.delete();
      model.settle_link_reset(0, trial[0], base + 200);
      check(!model.groups[0].link_doubt && model.status_mask('h20)[9], "link_reset settled");
      check(model.status('h20) == (trial == 0 ? 32'h0FFF_0000 : 32'h0FFF_0200), $sformatf("settled group word %h", model.status('h20)));
      run_until(base + 220);
      check(model.alert_at(base + 212, base + 219) == trial, $sformatf("alert %0d after the settle", model.alert_at(base + 212, base + 219)));
    end

    // REVISION AND UNUSED ADDRESSES
    check(model.status('h28) == 32'h0105_0000, $sformatf("revision word %h", model.status('h28)));
    for (int a = 'h29; a <= 'h3F; a++) check(model.status(a) == 0, $sformatf("address 0x%02h reads zero", a));

    if (failures == 0) $display("MODEL PASS");
    else $display("MODEL FAIL: %0d checks", failures);
    $finish;
  end
endmodule
