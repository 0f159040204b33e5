// Written for the slew check of the swap stage (scripts/slew_parse_check.tcl):
// two buffers whose loads put both their outputs over a tight slew limit
module slew_chain (input a, output y);
  wire n1;
  BUFx2_ASAP7_75t_R u1 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_R u2 (.A(n1), .Y(y));
endmodule
