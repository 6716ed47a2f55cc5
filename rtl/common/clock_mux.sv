module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic sel_test,
  output logic clk_out
);

  assign clk_out = sel_test ? clk_test : clk_func;

endmodule
