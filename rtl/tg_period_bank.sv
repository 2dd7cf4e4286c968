// One period macro shared by an even and an odd group on alternate clocks.
module tg_period_bank (
  input  logic        tclk,
  input  logic        reset_n,          // tclk reset
  input  logic        test_mode,
  input  logic        slot,             // 0 serves the even group, 1 the odd group

  input  logic [1:0]  request_valid,
  input  logic [1:0]  request_write,
  input  logic [6:0]  request_set [2],
  input  logic [23:0] request_period [2],

  output logic [23:0] period_word       // read data three clocks after the request
);

  // INPUT REGISTERS
  logic        enable;
  logic        read_enable;
  logic        write_enable;
  logic [7:0]  address;
  logic [23:0] period;

  always_ff @(posedge tclk or negedge reset_n) begin
    if (!reset_n) begin
      enable <= 1'b0;
      read_enable <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      enable <= request_valid[slot];
      read_enable <= request_valid[slot] && !request_write[slot];
      write_enable <= request_valid[slot] && request_write[slot];
    end
  end

  always_ff @(posedge tclk) begin
    address <= {slot, request_set[slot]};
    period <= request_period[slot];
  end

  // MACRO
  logic [31:0] read_data;

  tg_sram_256x32 u_sram (
    .clock        (tclk),
    .test_mode    (test_mode),
    .enable       (enable),
    .write_enable (write_enable),
    .read_enable  (read_enable),
    .address      (address),
    .write_data   ({8'd0, period}),
    .read_data    (read_data)
  );

  // CAPTURE
  always_ff @(posedge tclk) begin
    period_word <= read_data[23:0];
  end

endmodule
