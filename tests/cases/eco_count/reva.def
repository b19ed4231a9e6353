# Revision A of a tiny level: 40 logic instances (budget 3% floored = 1) and 10 fill, decap and tap cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
ROW ROW_0 asap7sc7p5t 0 540 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 810 FS DO 400 BY 1 STEP 54 0 ;
COMPONENTS 50 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 540 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 810 ) FS ;
    - u_mem.u_macro fakeram_256x128 + FIXED ( 10000 3000 ) N + HALO 500 540 500 540 ;
    - u_ctl.state_reg\[0\] SDFHx4_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - u_ctl.state_reg\[1\] SDFHx4_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - u_ctl.state_reg\[2\] SDFHx4_ASAP7_75t_L + PLACED ( 3240 540 ) N ;
    - _100_ INVx1_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
    - _101_ INVx2_ASAP7_75t_R + PLACED ( 4428 540 ) N ;
    - _102_ INVxp67_ASAP7_75t_R + PLACED ( 4536 540 ) N ;
    - _103_ BUFx2_ASAP7_75t_R + PLACED ( 4644 540 ) N ;
    - _104_ BUFx4_ASAP7_75t_R + PLACED ( 4860 540 ) N ;
    - _105_ NAND2xp5_ASAP7_75t_R + PLACED ( 5076 540 ) N ;
    - _106_ NOR2xp33_ASAP7_75t_R + PLACED ( 5238 540 ) N ;
    - _107_ AOI21xp5_ASAP7_75t_L + PLACED ( 5400 540 ) N ;
    - _108_ OAI22xp33_ASAP7_75t_R + PLACED ( 5562 540 ) N ;
    - _109_ NOR3xp33_ASAP7_75t_SL + PLACED ( 5778 540 ) N ;
    - _110_ AND2x2_ASAP7_75t_R + PLACED ( 5994 540 ) N ;
    - _111_ OR2x2_ASAP7_75t_R + PLACED ( 6210 540 ) N ;
    - _112_ XOR2xp5_ASAP7_75t_R + PLACED ( 6426 540 ) N ;
    - _113_ XNOR2xp5_ASAP7_75t_R + PLACED ( 6750 540 ) N ;
    - _114_ OAI221xp5_ASAP7_75t_R + PLACED ( 7074 540 ) N ;
    - _115_ AOI22xp5_ASAP7_75t_R + PLACED ( 7344 540 ) N ;
    - _116_ NAND3xp33_ASAP7_75t_R + PLACED ( 7560 540 ) N ;
    - _117_ INVx3_ASAP7_75t_R + PLACED ( 7776 540 ) N ;
    - _118_ BUFx3_ASAP7_75t_R + PLACED ( 7938 540 ) N ;
    - _119_ HB1xp67_ASAP7_75t_R + PLACED ( 8154 540 ) N ;
    - _120_ INVx1_ASAP7_75t_R + PLACED ( 1080 810 ) FS ;
    - _121_ INVx1_ASAP7_75t_L + PLACED ( 1188 810 ) FS ;
    - _122_ BUFx2_ASAP7_75t_R + PLACED ( 1296 810 ) FS ;
    - _123_ NAND2xp33_ASAP7_75t_R + PLACED ( 1512 810 ) FS ;
    - _124_ NOR2x1_ASAP7_75t_R + PLACED ( 1674 810 ) FS ;
    - _125_ AO21x1_ASAP7_75t_R + PLACED ( 1890 810 ) FS ;
    - _126_ OA21x2_ASAP7_75t_R + PLACED ( 2106 810 ) FS ;
    - _127_ MAJIxp5_ASAP7_75t_R + PLACED ( 2322 810 ) FS ;
    - _128_ OR4x1_ASAP7_75t_R + PLACED ( 2538 810 ) FS ;
    - _129_ AND4x1_ASAP7_75t_R + PLACED ( 2808 810 ) FS ;
    - _130_ OAI21xp5_ASAP7_75t_R + PLACED ( 3078 810 ) FS ;
    - _131_ AOI211xp5_ASAP7_75t_R + PLACED ( 3240 810 ) FS ;
    - _132_ INVxp33_ASAP7_75t_R
      + PLACED ( 3456 810 ) FS ;
    - u_ctl.clk_gate ICGx1_ASAP7_75t_R + PLACED ( 3564 810 ) FS ;
    - tie_hi TIEHIx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 4050 810 ) FS ;
    - spare_buf BUFx2_ASAP7_75t_R + SOURCE USER + UNPLACED ;
    - FILLER_0_10 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 8370 540 ) N ;
    - FILLER_0_11 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 8424 540 ) N ;
    - FILLER_0_12 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 8478 540 ) N ;
    - FILLER_0_14 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 8586 540 ) N ;
    - FILLER_1_10 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 4158 810 ) FS ;
    - FILLER_1_11 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 4212 810 ) FS ;
    - FILLER_1_12 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 4266 810 ) FS ;
    - FILLER_1_16 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 4482 810 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
