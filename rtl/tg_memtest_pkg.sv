// Operation word that the memory test controller broadcasts to the macro row.
package tg_memtest_pkg;

  typedef struct packed {
    logic       select;             // BIST port selected
    logic       clear;              // clear the fail flags
    logic       read;
    logic       write;
    logic [7:0] address;
    logic [2:0] data_background;
    logic       data_invert;
    logic       mask_enable;        // write under the odd or even bit mask
    logic       mask_odd;
    logic       compare;            // the read of three clocks earlier is compared
    logic       expect_even;        // read word XOR data pattern, even bits
    logic       expect_odd;         // and odd bits
  } memtest_op_t;

endpackage
