// Written for the check of the ECO route's retry after DRT-1231
// (scripts/eco_retry_check.tcl): two scan registers named as the ones the
// router stopped on in top-clean-9 (tests/cases/drt1231.log), inside an
// instance u_up_slice0 so that the flattened names are those of the top's
// database, their scan enable nets, and one changed net for the round
module eco_retry_skid (input clk, input d, input se_a, input se_b, input si, output qb);
  wire qa;
  SDFHx1_ASAP7_75t_R \skid_data[116]$_DFF_P_  (.CLK(clk), .D(d), .SE(se_a), .SI(si), .QN(qa));
  SDFHx1_ASAP7_75t_R \out_data[36]$_DFF_P_  (.CLK(clk), .D(qa), .SE(se_b), .SI(qa), .QN(qb));
endmodule

module eco_retry (input clk, input d, input se_a, input se_b, input si, output q);
  wire n_changed, qb;
  BUFx2_ASAP7_75t_R u_changed (.A(d), .Y(n_changed));
  eco_retry_skid u_up_slice0 (.clk(clk), .d(n_changed), .se_a(se_a), .se_b(se_b), .si(si), .qb(qb));
  BUFx2_ASAP7_75t_R u_out (.A(qb), .Y(q));
endmodule
