# rerouted_clock.def  The same layout with the clock net routed again for scripts/check_rerouted.py
VERSION 5.8 ;
DESIGN rerouted_case ;
UNITSDISTANCE MICRONS 1000 ;
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 2000 + SHAPE STRIPE ( 0 5270 ) ( 313470 * ) ;
END SPECIALNETS
NETS 2 ;
    - clknet_0_clk_core ( clkbuf_0 Y ) ( reg_a CLK ) + USE CLOCK
      + ROUTED M4 ( 1000 2000 ) ( 5000 * )
      NEW M5 ( 5000 2000 ) ( * 9500 ) ;
    - data_a ( reg_a QN ) ( gate_b A )
      + ROUTED M2 ( 1000 3000 ) ( 4000 * ) ;
END NETS
END DESIGN
