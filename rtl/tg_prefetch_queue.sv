// Four-entry queue of prefetched vectors with their periods.
module tg_prefetch_queue #(
  parameter int WIDTH = 63
) (
  input  logic             clock,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             remove,
  output logic [WIDTH-1:0] head,
  output logic             empty
);

  localparam int DEPTH = 4;

  logic [2:0]       count;
  logic [2:0]       tail;
  logic [WIDTH-1:0] entry [DEPTH];

  // Entry 0 is always the head, so the phase adder reads a register.
  assign head = entry[0];
  assign empty = count == 3'd0;
  assign tail = count - 3'(remove);

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else begin
      count <= count + 3'(push) - 3'(remove);
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [WIDTH-1:0] above;

    if (k < DEPTH - 1) begin : g_shift
      assign above = entry[k + 1];
    end else begin : g_last
      assign above = entry[k];
    end

    always_ff @(posedge clock) begin
      if (push && tail == 3'(k)) begin
        entry[k] <= push_data;
      end else if (remove) begin
        entry[k] <= above;
      end
    end
  end

endmodule
