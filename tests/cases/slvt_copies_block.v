// ============================================================================
// slvt_copies_block.v  Block with two SLVT cells of three
// ============================================================================

module slvt_copies_block (clock, d, q);
 input clock;
 input d;
 output q;

 wire n1;
 wire n2;

 INVx1_ASAP7_75t_SL first (.A(d), .Y(n1));
 INVx1_ASAP7_75t_SL second (.A(n1), .Y(n2));
 DFFHQNx1_ASAP7_75t_L register (.CLK(clock), .D(n2), .QN(q));
 FILLERxp5_ASAP7_75t_L fill ();
endmodule
