// Memory test controller: sessions, March C- under seven backgrounds and the mask elements.
module tg_memtest_control
  import tg_memtest_pkg::*;
#(
  parameter int GROUPS = 4
) (
  input  logic                  tclk,
  input  logic                  reset_n,          // tclk reset
  input  logic                  link_reset_n,     // lclk reset as seen in tclk
  input  logic                  test_mode,

  // one clock per MEMTEST packet, registered in each slice
  input  logic [GROUPS-1:0]     request,
  input  logic [GROUPS-1:0]     request_mask [GROUPS],

  // broadcast to the macro row
  output memtest_op_t           op,
  output logic [GROUPS-1:0]     active,           // groups of the running session
  output logic [GROUPS-1:0]     release_hold,     // one clock, the group may take words again

  // status
  output logic                  running,
  output logic [GROUPS-1:0]     held,
  output logic [GROUPS-1:0]     done,
  output logic [3:0]            sessions [GROUPS], // sessions ended, modulo 16
  output logic [GROUPS-1:0]     tested_offsets,
  output logic [GROUPS/2-1:0]   tested_periods,
  output logic                  cleared           // the running session's fail flags are cleared
);

  localparam logic [2:0] MASK_PART = 3'd7;
  localparam logic [3:0] LAST_MARCH = 4'd5;
  localparam logic [3:0] LAST_MASK = 4'd8;
  localparam logic [2:0] FLUSH_CLOCKS = 3'd4;

  // REQUESTS
  logic [GROUPS-1:0] mask [GROUPS];
  logic [GROUPS-1:0] complete;
  logic [GROUPS-1:0] start_mask;
  logic              start;
  logic              finish;

  // A session may start for the mask of group g once every group in that
  // mask has asked with the same mask. The lowest such group wins.
  always_comb begin
    complete = '0;
    for (int g = 0; g < GROUPS; g++) begin
      complete[g] = held[g] && !active[g];
      for (int h = 0; h < GROUPS; h++) begin
        if (mask[g][h] && !(held[h] && mask[h] == mask[g])) begin
          complete[g] = 1'b0;
        end
      end
    end

    start_mask = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (complete[g]) begin
        start_mask = mask[g];
      end
    end
  end

  // No session starts during an lclk reset, which cancels the requests.
  assign start = !running && !test_mode && link_reset_n && complete != '0;

  always_ff @(posedge tclk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (request[g]) begin
        mask[g] <= request_mask[g];
      end
    end
  end

  // An lclk reset cancels a request that still waits for its partners, since
  // the words behind it are gone. A running session goes on to its end.
  always_ff @(posedge tclk or negedge reset_n) begin
    if (!reset_n) begin
      held <= '0;
      done <= '0;
      release_hold <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        sessions[g] <= '0;
      end
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        release_hold[g] <= 1'b0;
        if (request[g]) begin
          held[g] <= 1'b1;
          done[g] <= 1'b0;
        end else if (finish && active[g]) begin
          held[g] <= 1'b0;
          done[g] <= 1'b1;
          sessions[g] <= sessions[g] + 4'd1;
          release_hold[g] <= 1'b1;
        end else if (held[g] && !active[g] && !link_reset_n) begin
          held[g] <= 1'b0;
          release_hold[g] <= 1'b1;
        end
      end
    end
  end

  // ELEMENTS
  // March elements of background b (0 to 6), then the mask part (MASK_PART).
  logic [2:0] background;
  logic [3:0] element;
  logic       has_read;
  logic       has_write;
  logic       read_first;
  logic       down;
  logic       data_invert;
  logic       expect_invert;
  logic       mask_enable;
  logic       mask_odd;
  logic [2:0] data_background;
  logic [2:0] expect_background;

  always_comb begin
    has_read = 1'b1;
    has_write = 1'b1;
    read_first = 1'b1;
    down = 1'b0;
    data_invert = 1'b0;
    expect_invert = 1'b0;
    mask_enable = 1'b0;
    mask_odd = 1'b0;
    data_background = background;
    expect_background = background;

    if (background != MASK_PART) begin
      case (element)
        4'd0: has_read = 1'b0;
        4'd1: data_invert = 1'b1;
        4'd2: expect_invert = 1'b1;
        4'd3: begin
          down = 1'b1;
          data_invert = 1'b1;
        end
        4'd4: begin
          down = 1'b1;
          expect_invert = 1'b1;
        end
        default: has_write = 1'b0;
      endcase
    end else begin
      // Mask part: solid data, each write under the odd or even mask and
      // read back at once.
      data_background = 3'd0;
      read_first = 1'b0;
      case (element)
        4'd0: has_read = 1'b0;
        4'd1: {data_invert, mask_odd, expect_background, expect_invert} = {1'b1, 1'b0, 3'd1, 1'b1};
        4'd2: {data_invert, mask_odd, expect_background, expect_invert} = {1'b1, 1'b1, 3'd0, 1'b1};
        4'd3: {data_invert, mask_odd, expect_background, expect_invert} = {1'b0, 1'b0, 3'd1, 1'b0};
        4'd4: {data_invert, mask_odd, expect_background, expect_invert} = {1'b0, 1'b1, 3'd0, 1'b0};
        4'd5: {data_invert, mask_odd, expect_background, expect_invert} = {1'b1, 1'b1, 3'd1, 1'b0};
        4'd6: {data_invert, mask_odd, expect_background, expect_invert} = {1'b1, 1'b0, 3'd0, 1'b1};
        4'd7: {data_invert, mask_odd, expect_background, expect_invert} = {1'b0, 1'b1, 3'd1, 1'b1};
        default: {data_invert, mask_odd, expect_background, expect_invert} = {1'b0, 1'b0, 3'd0, 1'b0};
      endcase
      mask_enable = element != 4'd0;
    end
  end

  // SEQUENCER
  // Each element starts after two clocks without access, and its data and
  // mask go out with its first access. The compare of an element's last
  // read then still sees that element's data pattern. The two operations of
  // an element use the same address in two clocks.
  typedef enum logic [1:0] {
    GAP,
    ACCESS,
    FLUSH
  } step_t;

  step_t      step;
  logic [7:0] address;
  logic       second;
  logic       gap_second;
  logic [2:0] flush_count;
  logic       two_ops;
  logic       last_op;
  logic       last_address;
  logic       last_element;
  logic       access_read;
  logic       access_write;

  assign two_ops = has_read && has_write;
  assign last_op = !two_ops || second;
  assign last_address = address == (down ? 8'd0 : 8'd255);
  assign last_element = background == MASK_PART && element == LAST_MASK;
  assign access_read = has_read && (!two_ops || (second != read_first));
  assign access_write = has_write && (!two_ops || (second == read_first));
  assign finish = running && step == FLUSH && flush_count == FLUSH_CLOCKS;

  always_ff @(posedge tclk or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      active <= '0;
    end else if (start) begin
      running <= 1'b1;
      active <= start_mask;
    end else if (finish) begin
      running <= 1'b0;
      active <= '0;
    end
  end

  // The sequence registers mean nothing outside a session and are set at its
  // start, so they take no reset. That keeps them off the tclk reset's tree.
  always_ff @(posedge tclk) begin
    if (start) begin
      step <= GAP;
      background <= '0;
      element <= '0;
      gap_second <= 1'b0;
      flush_count <= '0;
    end else if (running) begin
      case (step)
        GAP: begin
          gap_second <= !gap_second;
          if (gap_second) begin
            step <= ACCESS;
          end
          address <= down ? 8'd255 : 8'd0;
          second <= 1'b0;
        end
        ACCESS: begin
          second <= !last_op;
          if (last_op) begin
            address <= down ? address - 8'd1 : address + 8'd1;
            if (last_address) begin
              if (last_element) begin
                step <= FLUSH;
              end else begin
                step <= GAP;
                if (background != MASK_PART && element == LAST_MARCH) begin
                  background <= background + 3'd1;
                  element <= '0;
                end else begin
                  element <= element + 4'd1;
                end
              end
            end
          end
        end
        default: begin
          flush_count <= flush_count + 3'd1;
        end
      endcase
    end
  end

  // The clear goes out with the first operation and reaches the fail flags
  // in clock s+3.
  logic [1:0] start_delay;

  always_ff @(posedge tclk) begin
    start_delay <= {start_delay[0], start};
  end

  always_ff @(posedge tclk or negedge reset_n) begin
    if (!reset_n) begin
      cleared <= 1'b0;
    end else if (start_delay[1]) begin
      cleared <= 1'b1;
    end else if (finish) begin
      cleared <= 1'b0;
    end
  end

  // TESTED MACROS
  // A period macro is tested only when both of its groups are in the session.
  logic [GROUPS/2-1:0] period_start;
  logic [GROUPS/2-1:0] period_active;

  for (genvar k = 0; k < GROUPS / 2; k++) begin : g_period
    assign period_start[k] = start_mask[2*k] && start_mask[2*k+1];
    assign period_active[k] = active[2*k] && active[2*k+1];
  end

  always_ff @(posedge tclk or negedge reset_n) begin
    if (!reset_n) begin
      tested_offsets <= '0;
      tested_periods <= '0;
    end else if (start) begin
      tested_offsets <= tested_offsets & ~start_mask;
      tested_periods <= tested_periods & ~period_start;
    end else if (finish) begin
      tested_offsets <= tested_offsets | active;
      tested_periods <= tested_periods | period_active;
    end
  end

  // OPERATION REGISTER
  // The data and mask fields change only with an element's access and are
  // held through its gaps and the flush. The compare of a read goes out
  // three clocks after the read, so that it is in the stage register when
  // the word is in the capture register at the macro pins. A good word XOR the data pattern is then all expect_even on
  // the even bits and all expect_odd on the odd bits.
  logic        expect_even;
  logic        expect_odd;
  logic [2:0]  compare_delay [3];
  memtest_op_t op_next;

  assign expect_even = expect_invert ^ data_invert;
  assign expect_odd = expect_even ^ (expect_background != data_background);

  always_comb begin
    op_next = '0;
    if (start) begin
      op_next.select = 1'b1;
      op_next.clear = 1'b1;
    end else if (running) begin
      // The port stays selected for one clock after the last access.
      op_next.select = step != FLUSH || flush_count == '0;
      op_next.read = step == ACCESS && access_read;
      op_next.write = step == ACCESS && access_write;
      op_next.address = address;
      if (step == ACCESS) begin
        op_next.data_background = data_background;
        op_next.data_invert = data_invert;
        op_next.mask_enable = mask_enable;
        op_next.mask_odd = mask_odd;
      end else begin
        op_next.data_background = op.data_background;
        op_next.data_invert = op.data_invert;
        op_next.mask_enable = op.mask_enable;
        op_next.mask_odd = op.mask_odd;
      end
    end
    {op_next.compare, op_next.expect_even, op_next.expect_odd} = compare_delay[2];
  end

  // Outside a session op_next is zero, so the operation register clears
  // within three clocks of a reset, long before the reset ends.
  always_ff @(posedge tclk) begin
    op <= op_next;
    compare_delay[0] <= {op_next.read, expect_even, expect_odd};
    compare_delay[1] <= compare_delay[0];
    compare_delay[2] <= compare_delay[1];
  end

endmodule
