// Asynchronous link FIFO from lclk into tclk with a registered head word.
module tg_link_fifo #(
  parameter int WIDTH = 40
) (
  // lclk side
  input  logic             lclk,
  input  logic             write_stop,     // lclk side sees a reset pin
  input  logic             write_clear,    // lclk side sees the read side in reset
  input  logic             link_valid,
  input  logic [WIDTH-1:0] link_data,
  output logic             link_ready,

  // tclk side
  input  logic             tclk,
  input  logic             read_reset_n,   // either reset as seen in tclk
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_word,
  output logic             not_empty
);

  localparam int DEPTH = 16;

  logic [WIDTH-1:0] storage [DEPTH];
  logic [4:0]       write_gray;
  logic [4:0]       read_gray;

  // WRITE SIDE
  // Each pointer keeps its next value ready, so a transfer only selects it.
  logic [4:0] write_pointer;
  logic [4:0] write_step;
  logic [4:0] write_gray_step;
  logic [4:0] read_gray_synced;
  logic [4:0] full_gray;
  logic       write;
  logic       full_next;

  assign write = link_valid && link_ready;
  assign write_step = write_pointer + 5'd1;
  assign write_gray_step = write_step ^ (write_step >> 1);
  assign full_gray = {~read_gray_synced[4:3], read_gray_synced[2:0]};
  assign full_next = write ? write_gray_step == full_gray : write_gray == full_gray;

  // The write pointer clears only while the read side is in reset, so the
  // read side never samples it jumping.
  always_ff @(posedge lclk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
      link_ready <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_step;
        write_gray <= write_gray_step;
      end
      link_ready <= !full_next && !write_stop;
    end
  end

  always_ff @(posedge lclk) begin
    if (write) begin
      storage[write_pointer[3:0]] <= link_data;
    end
  end

  tg_sync #(
    .WIDTH(5)
  ) u_read_sync (
    .clock    (lclk),
    .reset_n  (1'b1),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  // READ SIDE
  logic [4:0] read_pointer;
  logic [4:0] read_step;
  logic [4:0] write_gray_synced;
  logic       stored;
  logic       load;

  tg_sync #(
    .WIDTH(5)
  ) u_write_sync (
    .clock    (tclk),
    .reset_n  (read_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  assign read_step = read_pointer + 5'd1;
  assign stored = read_gray != write_gray_synced;
  assign load = stored && (!head_valid || pop);
  assign not_empty = stored || head_valid;

  always_ff @(posedge tclk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      head_valid <= 1'b0;
    end else begin
      if (load) begin
        read_pointer <= read_step;
        read_gray <= read_step ^ (read_step >> 1);
      end
      head_valid <= load || (head_valid && !pop);
    end
  end

  // HEAD REGISTER
  always_ff @(posedge tclk) begin
    if (load) begin
      head_word <= storage[read_pointer[3:0]];
    end
  end

endmodule
