VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 370 BY 1 STEP 54 0 ;
COMPONENTS 42 ;
    - u_part part + FIXED ( 0 10000 ) N ;
    - subch\[0\].u_decode.select_in\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - subch\[0\].u_handshake.held\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 0 ) N ;
    - subch\[0\].u_regs.cfg\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 20000 270 ) FS ;
    - subch\[0\].u_regs.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - _001_ AND2x2_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - _002_ AND2x2_ASAP7_75t_R
      + SOURCE NETLIST
      + PLACED ( 6000 270 ) FS ;
    - _004_ AND2x2_ASAP7_75t_R + UNPLACED ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 30000 19000 ) N ;
    - input2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2000 9500 ) N ;
    - output3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 6000 9500 ) N ;
    - output4 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 39000 19000 ) N ;
    - rebuffer5 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 7000 0 ) N ;
    - rebuffer6 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9000 0 ) N ;
    - load_slew7 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 7000 270 ) FS ;
    - split8 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 15000 0 ) N ;
    - wire9 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 25000 0 ) N ;
    - max_cap10 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 26000 0 ) N ;
    - remap11 INVx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 27000 0 ) N ;
    - hold_pad12 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 20000 0 ) N ;
    - hold_pad13 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1500 270 ) FS ;
    - hold14 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 19000 270 ) FS ;
    - hold_pad15 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4000 9500 ) N ;
    - eco1_hold16 BUFx2_ASAP7_75t_R + PLACED ( 11000 270 ) FS ;
    - clock_trunk_0_0 BUFx2_ASAP7_75t_R + SOURCE TIMING + FIXED ( 12000 15000 ) N ;
    - clock_tap_0 BUFx2_ASAP7_75t_R + SOURCE TIMING + FIXED ( 10000 12000 ) N ;
    - clock_registers_0 BUFx2_ASAP7_75t_R + SOURCE TIMING + FIXED ( 11000 12000 ) N ;
    - clock_balance_partition_0_0 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 10000 11000 ) N ;
    - clkbuf_0_clk BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 8000 3000 ) N ;
    - clkbuf_leaf_0_clk BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 8000 1000 ) N ;
    - scan_enable_l0_0 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 14000 2000 ) N ;
    - _003__17 TIELOx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 24000 0 ) N ;
    - tie_hi TIEHIx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3000 270 ) FS ;
    - spare_0 AND2x2_ASAP7_75t_R + PLACED ( 28000 0 ) N ;
    - eco1_gate AND2x2_ASAP7_75t_R + PLACED ( 12000 270 ) FS ;
    - remap20 AND2x2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 29000 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 30000 0 ) N ;
    - FILLER_0_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 30108 0 ) N ;
    - DECAP_0_3 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 31000 0 ) N ;
    - TAP_TAPCELL_ROW_0_4 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 32000 0 ) N ;
    - PHY_EDGE_ROW_0_Left_5 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) FS ;
    - PHY_EDGE_ROW_0_Right_6 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 39892 0 ) FS ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -9000 ) ( 800 9000 )
        + FIXED ( 20000 10000 ) N ;
    - dfi_rddata_cs[0] + NET dfi_rddata_cs[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 30000 20000 ) N ;
    - data_in[0] + NET data_in[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 2000 0 ) N ;
    - data_out[0] + NET data_out[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 6000 0 ) N ;
    - far_out[0] + NET far_out[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 39000 20000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK + PLACED ( 12000 20000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PLACED ( 14000 20000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 40000 270 ) ;
END SPECIALNETS
NETS 34 ;
    - dfi_rddata_cs[0] ( PIN dfi_rddata_cs[0] ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( hold_pad12 A ) + USE SIGNAL
      + ROUTED M2 ( 30250 19100 ) ( 20050 * )
      NEW M1 ( 20050 19100 ) ( * 100 ) ;
    - hold_pad12 ( hold_pad12 Y ) ( hold_pad13 A ) + USE SIGNAL ;
    - hold_pad13 ( hold_pad13 Y ) ( subch\[0\].u_decode.select_in\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - data_in[0] ( PIN data_in[0] ) ( input2 A ) + USE SIGNAL ;
    - net2 ( input2 Y ) ( u_part in[0] ) + USE SIGNAL ;
    - net3 ( u_part out[0] ) ( output3 A ) + USE SIGNAL ;
    - data_out[0] ( output3 Y ) ( PIN data_out[0] ) + USE SIGNAL ;
    - n_and ( _001_ Y ) ( output4 A )
      ( rebuffer5 A ) ( load_slew7 A ) + USE SIGNAL ;
    - far_out[0] ( output4 Y ) ( PIN far_out[0] ) + USE SIGNAL ;
    - n_r5 ( rebuffer5 Y ) ( rebuffer6 A ) ( _002_ A ) + USE SIGNAL ;
    - n_r6 ( rebuffer6 Y ) ( subch\[0\].u_handshake.held\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - n_l7 ( load_slew7 Y ) ( _002_ B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_enable_l0_0 A ) + USE SIGNAL ;
    - n_se ( scan_enable_l0_0 Y ) ( split8 A ) ( subch\[0\].u_decode.select_in\[0\]$_DFF_P_ SE ) + USE SIGNAL ;
    - n_s8 ( split8 Y ) ( subch\[0\].u_handshake.held\[0\]$_DFF_P_ SE ) ( subch\[0\].u_regs.cfg\[0\]$_DFF_P_ SE ) + USE SIGNAL ;
    - n_tie ( _003__17 L ) ( wire9 A ) + USE SIGNAL ;
    - n_w9 ( wire9 Y ) ( max_cap10 A ) + USE SIGNAL ;
    - n_m10 ( max_cap10 Y ) ( remap11 A ) + USE SIGNAL ;
    - n_r11 ( remap11 Y ) ( spare_0 A ) + USE SIGNAL ;
    - n_q1 ( subch\[0\].u_decode.select_in\[0\]$_DFF_P_ QN ) ( hold14 A ) + USE SIGNAL ;
    - n_h14 ( hold14 Y ) ( subch\[0\].u_regs.cfg\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - n_q2 ( subch\[0\].u_handshake.held\[0\]$_DFF_P_ QN ) ( hold_pad15 A ) + USE SIGNAL ;
    - n_h15 ( hold_pad15 Y ) ( u_part in[1] ) + USE SIGNAL ;
    - n_q3 ( subch\[0\].u_regs.cfg\[0\]$_DFF_P_ QN ) ( eco1_hold16 A ) ( eco1_gate A ) + USE SIGNAL ;
    - n_h16 ( eco1_hold16 Y ) ( subch\[0\].u_handshake.held\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( clock_trunk_0_0 A ) + USE CLOCK ;
    - n_ct ( clock_trunk_0_0 Y ) ( clock_tap_0 A ) ( clock_registers_0 A ) + USE CLOCK ;
    - n_tap ( clock_tap_0 Y ) ( clock_balance_partition_0_0 A ) + USE CLOCK ;
    - n_bal ( clock_balance_partition_0_0 Y ) ( u_part clk ) + USE CLOCK ;
    - n_cr ( clock_registers_0 Y ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - n_cb ( clkbuf_0_clk Y ) ( clkbuf_leaf_0_clk A ) ( subch\[0\].u_regs.u_gate.u_icg CLK ) + USE CLOCK ;
    - n_leaf ( clkbuf_leaf_0_clk Y ) ( subch\[0\].u_decode.select_in\[0\]$_DFF_P_ CLK )
      ( subch\[0\].u_handshake.held\[0\]$_DFF_P_ CLK ) ( subch\[0\].u_regs.cfg\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - n_hi ( tie_hi H ) ( subch\[0\].u_regs.u_gate.u_icg ENA ) + USE SIGNAL ;
END NETS
END DESIGN
