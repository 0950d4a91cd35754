// ===========================================================================
// kgmp_clock_mux.sv : test clock select at a clock root
// ===========================================================================

module kgmp_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  // The select changes only while every reset is asserted, so no glitch
  // can reach a register that is out of reset.
  assign clk_out = select ? clk_test : clk_func;

endmodule
