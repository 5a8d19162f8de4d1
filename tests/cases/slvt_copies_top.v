// ============================================================================
// slvt_copies_top.v  Top without SLVT over three block copies
// ============================================================================

module slvt_copies_top (a, clock, y);
 input a;
 input clock;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;

 BUFx2_ASAP7_75t_L input_buffer (.A(a), .Y(n1));
 slvt_copies_block first (.clock(clock), .d(n1), .q(n2));
 slvt_copies_block second (.clock(clock), .d(n2), .q(n3));
 slvt_copies_block third (.clock(clock), .d(n3), .q(n4));
 INVx1_ASAP7_75t_L first_inverter (.A(n4), .Y(n5));
 INVx1_ASAP7_75t_L second_inverter (.A(n5), .Y(n6));
 BUFx2_ASAP7_75t_L output_buffer (.A(n6), .Y(n7));
 TIELOx1_ASAP7_75t_L tie (.L(n8));
 DFFHQNx1_ASAP7_75t_L register (.CLK(clock), .D(n7), .QN(y));
 TAPCELL_ASAP7_75t_L tap ();
endmodule
