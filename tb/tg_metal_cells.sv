// The tie and buffer cells of the metal-programmable revision bits
// (rtl/tg_metal_bit.sv), for simulations of the RTL that take no cell
// library. Runs of a netlist take the kit's models of these cells instead.
module sg13g2_tiehi (
  output wire L_HI
);
  assign L_HI = 1'b1;
endmodule

module sg13g2_tielo (
  output wire L_LO
);
  assign L_LO = 1'b0;
endmodule

module sg13g2_buf_1 (
  output wire X,
  input  wire A
);
  assign X = A;
endmodule
