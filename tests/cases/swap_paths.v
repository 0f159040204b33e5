// Written for the check of the swap stage's loops (scripts/swap_check.tcl).
// A register path r1 to r2 and a register-to-port path r2 to q, both long
// enough to miss setup at a short period; an rst_n path into r3 under a
// set_max_delay bound with ample slack, whose path group OpenSTA lists
// first; and an output port y whose driver's load puts it over a tight slew
// limit.
module swap_paths (input clk, input rst_n, input d, output q, output y);
  wire a0, a1, a2, a3, a4, a5, a6, b0, b1, b2, r0, r3q;
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(d), .QN(a0));
  BUFx2_ASAP7_75t_R c1 (.A(a0), .Y(a1));
  BUFx2_ASAP7_75t_R c2 (.A(a1), .Y(a2));
  BUFx2_ASAP7_75t_R c3 (.A(a2), .Y(a3));
  BUFx2_ASAP7_75t_R c4 (.A(a3), .Y(a4));
  BUFx2_ASAP7_75t_R c5 (.A(a4), .Y(a5));
  BUFx2_ASAP7_75t_R c6 (.A(a5), .Y(a6));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk), .D(a6), .QN(b0));
  BUFx2_ASAP7_75t_R o1 (.A(b0), .Y(b1));
  BUFx2_ASAP7_75t_R o2 (.A(b1), .Y(b2));
  BUFx2_ASAP7_75t_R o3 (.A(b2), .Y(q));
  BUFx2_ASAP7_75t_R x1 (.A(rst_n), .Y(r0));
  DFFHQNx1_ASAP7_75t_R r3 (.CLK(clk), .D(r0), .QN(r3q));
  BUFx2_ASAP7_75t_R u_y (.A(r3q), .Y(y));
endmodule
