VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN beam_selector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 25920 15120 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 FS DO 400 BY 1 STEP 54 0 ;
TRACKS X 116 DO 323 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 188 STEP 80 LAYER Pad ;
TRACKS X 116 DO 323 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 188 STEP 80 LAYER M9 ;
TRACKS X 116 DO 323 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 188 STEP 80 LAYER M8 ;
TRACKS X 16 DO 405 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 236 STEP 64 LAYER M7 ;
TRACKS X 60 DO 539 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 236 STEP 64 LAYER M6 ;
TRACKS X 12 DO 540 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 315 STEP 48 LAYER M5 ;
TRACKS X 45 DO 719 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 315 STEP 48 LAYER M4 ;
TRACKS X 9 DO 720 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 420 STEP 36 LAYER M3 ;
TRACKS X 9 DO 720 STEP 36 LAYER M2 ;
TRACKS X 9 DO 720 STEP 36 LAYER M2 ;
TRACKS X 9 DO 720 STEP 36 LAYER M2 ;
TRACKS X 9 DO 720 STEP 36 LAYER M2 ;
TRACKS X 9 DO 720 STEP 36 LAYER M2 ;
TRACKS X 9 DO 720 STEP 36 LAYER M2 ;
TRACKS X 9 DO 720 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 56 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 56 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 56 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 56 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 56 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 56 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 55 STEP 270 LAYER M2 ;
TRACKS X 9 DO 720 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 420 STEP 36 LAYER M1 ;
GCELLGRID X 0 DO 45 STEP 570 ;
GCELLGRID Y 0 DO 26 STEP 570 ;
COMPONENTS 19 ;
    - apb_q_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 4320 2700 ) N ;
    - apb_q_reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 10800 2700 ) N ;
    - apb_q_reg\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 17280 2700 ) N ;
    - clock_east BUFx2_ASAP7_75t_R + PLACED ( 18360 7560 ) N ;
    - clock_gated INVx2_ASAP7_75t_R + PLACED ( 21600 11340 ) N ;
    - clock_root BUFx4_ASAP7_75t_R + PLACED ( 12960 7560 ) N ;
    - clock_west BUFx2_ASAP7_75t_R + PLACED ( 7560 7560 ) N ;
    - east_q_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 19440 3240 ) N ;
    - east_q_reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 21060 6480 ) N ;
    - east_q_reg\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 19440 9720 ) N ;
    - gate ICGx1_ASAP7_75t_R + PLACED ( 21600 10260 ) N ;
    - gated_q_reg\[0\] SDFLx1_ASAP7_75t_R + PLACED ( 17280 12420 ) N ;
    - gated_q_reg\[1\] SDFLx1_ASAP7_75t_R + PLACED ( 19980 12420 ) N ;
    - west_q_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 3240 4320 ) N ;
    - west_q_reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 5940 4320 ) N ;
    - west_q_reg\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 3240 6480 ) N ;
    - west_q_reg\[3\] SDFHx1_ASAP7_75t_R + PLACED ( 5940 6480 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 2160 12420 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 2376 12420 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12972 15078 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 21420 15078 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 25878 10476 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4428 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 21708 15078 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 25878 10380 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( 0 0 ) ( 1600 15120 )
        + FIXED ( 3000 0 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( 0 0 ) ( 1600 15120 )
        + FIXED ( 8000 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD + ROUTED M8 1600 + SHAPE STRIPE ( 0 3000 ) ( 25920 3000 )
      NEW M9 1600 + SHAPE STRIPE ( 3800 0 ) ( 3800 15120 ) + USE POWER ;
    - VSS + ROUTED M8 1600 + SHAPE STRIPE ( 0 9000 ) ( 25920 9000 )
      NEW M9 1600 + SHAPE STRIPE ( 8800 0 ) ( 8800 15120 ) + USE GROUND ;
END SPECIALNETS
NETS 11 ;
    - clk ( PIN clk ) ( clock_root A ) + USE SIGNAL
      + ROUTED M3 ( 13005 7749 ) ( * 7980 )
      NEW M4 ( 12972 7980 ) ( 13005 * )
      NEW M5 ( 12972 7980 ) ( * 15056 0 )
      NEW M1 ( 13005 7749 ) VIA12
      NEW M2 ( 13005 7749 ) VIA23
      NEW M3 ( 13005 7980 ) VIA34
      NEW M4 ( 12972 7980 ) VIA45
      NEW M2 ( 13005 7749 ) RECT ( -23 -9 0 9 ) 
      NEW M4 ( 13005 7980 ) RECT ( 0 -12 31 12 )  ;
    - clock_east_net ( clock_east Y ) ( gate CLK ) ( east_q_reg\[0\] CLK ) ( east_q_reg\[1\] CLK ) ( east_q_reg\[2\] CLK ) + USE SIGNAL
      + ROUTED M3 ( 19557 9945 ) ( * 10413 )
      NEW M2 ( 19557 10413 ) ( 21861 * 0 )
      NEW M3 ( 19557 7605 ) ( * 9945 )
      NEW M2 ( 18585 7605 ) ( 19557 * )
      NEW M2 ( 19557 6525 ) ( 21177 * )
      NEW M3 ( 19557 3465 ) ( * 7605 )
      NEW M1 ( 18585 7605 ) VIA12
      NEW M1 ( 19557 9945 ) VIA12
      NEW M2 ( 19557 9945 ) VIA23
      NEW M2 ( 19557 10413 ) VIA23
      NEW M2 ( 19557 7605 ) VIA23
      NEW M1 ( 19557 3465 ) VIA12
      NEW M2 ( 19557 3465 ) VIA23
      NEW M1 ( 21177 6525 ) VIA12
      NEW M2 ( 19557 6525 ) VIA23
      NEW M2 ( 19557 9945 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 19557 3465 ) RECT ( -23 -9 0 9 ) 
      NEW M3 ( 19557 6525 ) RECT ( -9 -23 9 0 )  ;
    - clock_root_net ( clock_root Y ) ( clock_west A ) ( clock_east A ) + USE SIGNAL
      + ROUTED M3 ( 18405 7560 ) ( * 7641 )
      NEW M3 ( 13113 7605 ) ( * 7677 )
      NEW M3 ( 13113 7560 ) ( * 7605 )
      NEW M2 ( 7587 7677 ) ( 13113 * )
      NEW M2 ( 13113 7560 ) ( 18405 * )
      NEW M1 ( 7587 7677 ) VIA12
      NEW M2 ( 18405 7560 ) VIA23
      NEW M1 ( 18405 7641 ) VIA12
      NEW M2 ( 18405 7641 ) VIA23
      NEW M1 ( 13113 7605 ) VIA12
      NEW M2 ( 13113 7605 ) VIA23
      NEW M2 ( 13113 7677 ) VIA23
      NEW M2 ( 13113 7560 ) VIA23
      NEW M2 ( 18405 7641 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 13113 7605 ) RECT ( -23 -9 0 9 )  ;
    - clock_west_net ( clock_west Y ) ( west_q_reg\[0\] CLK ) ( west_q_reg\[1\] CLK ) ( west_q_reg\[2\] CLK ) ( west_q_reg\[3\] CLK ) + USE SIGNAL
      + ROUTED M2 ( 6057 7605 ) ( 7713 * )
      NEW M3 ( 3357 4545 ) ( * 6525 )
      NEW M3 ( 6021 4509 ) ( * 6291 )
      NEW M2 ( 3357 6291 ) ( 6021 * )
      NEW M2 ( 6021 6525 ) ( 6057 * )
      NEW M3 ( 6021 6291 ) ( * 6525 )
      NEW M3 ( 6057 6525 ) ( * 7605 )
      NEW M1 ( 7713 7605 ) VIA12
      NEW M2 ( 6057 7605 ) VIA23
      NEW M1 ( 3357 6525 ) VIA12
      NEW M2 ( 3357 6525 ) VIA23
      NEW M1 ( 3357 4545 ) VIA12
      NEW M2 ( 3357 4545 ) VIA23
      NEW M1 ( 6021 4509 ) VIA12
      NEW M2 ( 6021 4509 ) VIA23
      NEW M2 ( 6021 6291 ) VIA23
      NEW M2 ( 3357 6291 ) VIA23
      NEW M1 ( 6057 6525 ) VIA12
      NEW M2 ( 6021 6525 ) VIA23
      NEW M2 ( 6057 6525 ) VIA23
      NEW M2 ( 3357 6525 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 3357 4545 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 6021 4509 ) RECT ( -23 -9 0 9 ) 
      NEW M3 ( 3357 6291 ) RECT ( -9 -23 9 0 ) 
      NEW M2 ( 6057 6525 ) RECT ( -23 -9 0 9 )  ;
    - din ( PIN din ) ( west_q_reg\[0\] D ) ( west_q_reg\[1\] D ) ( west_q_reg\[2\] D ) ( west_q_reg\[3\] D ) ( east_q_reg\[0\] D ) ( east_q_reg\[1\] D )
      ( east_q_reg\[2\] D ) ( gated_q_reg\[0\] D ) ( gated_q_reg\[1\] D ) ( apb_q_reg\[0\] D ) ( apb_q_reg\[1\] D ) ( apb_q_reg\[2\] D ) + USE SIGNAL
      + ROUTED M3 ( 17577 2796 ) ( * 2817 )
      NEW M4 ( 17217 2796 ) ( 17577 * )
      NEW M3 ( 17217 2796 ) ( * 2817 )
      NEW M3 ( 17577 2583 ) ( * 2796 )
      NEW M3 ( 17685 12375 ) ( * 12537 )
      NEW M2 ( 4725 2700 ) ( 6345 * )
      NEW M3 ( 4725 2700 ) ( * 2817 )
      NEW M2 ( 17577 2583 ) ( 19737 * )
      NEW M3 ( 6345 4437 ) ( * 6597 )
      NEW M3 ( 3645 4437 ) ( * 6363 )
      NEW M2 ( 3645 6363 ) ( 6345 * )
      NEW M3 ( 3645 6363 ) ( * 6597 )
      NEW M3 ( 6345 2700 ) ( * 4437 )
      NEW M2 ( 19845 6597 ) ( 21357 * 0 )
      NEW M3 ( 19845 3357 ) ( * 6597 )
      NEW M2 ( 19737 2853 ) ( 19845 * )
      NEW M3 ( 19845 2853 ) ( * 3357 )
      NEW M3 ( 19737 2583 ) ( * 2853 )
      NEW M3 ( 19845 6597 ) ( * 9837 )
      NEW M3 ( 20385 12420 ) ( * 12537 )
      NEW M2 ( 20385 12420 ) ( 21105 * )
      NEW M3 ( 21105 12420 ) ( * 14268 )
      NEW M4 ( 21105 14268 ) ( 21420 * )
      NEW M5 ( 21420 14268 ) ( * 15056 0 )
      NEW M3 ( 20385 12375 ) ( * 12420 )
      NEW M2 ( 17685 12375 ) ( 20385 * )
      NEW M3 ( 19845 9837 ) ( * 12375 )
      NEW M3 ( 12969 2700 ) ( * 2817 )
      NEW M2 ( 11097 2700 ) ( 12969 * )
      NEW M3 ( 11097 2700 ) ( * 2817 )
      NEW M2 ( 6345 2817 ) ( 11097 * 0 )
      NEW M2 ( 12969 2817 ) ( 17217 * )
      NEW M2 ( 17577 2817 ) VIA23
      NEW M3 ( 17577 2796 ) VIA34
      NEW M3 ( 17217 2796 ) VIA34
      NEW M2 ( 17217 2817 ) VIA23
      NEW M2 ( 17577 2583 ) VIA23
      NEW M1 ( 17685 12537 ) VIA12
      NEW M2 ( 17685 12537 ) VIA23
      NEW M2 ( 17685 12375 ) VIA23
      NEW M2 ( 6345 2700 ) VIA23
      NEW M2 ( 4725 2700 ) VIA23
      NEW M2 ( 4725 2817 ) VIA23
      NEW M2 ( 6345 2817 ) VIA23
      NEW M2 ( 19737 2583 ) VIA23
      NEW M2 ( 19845 9837 ) VIA23
      NEW M2 ( 6345 4437 ) VIA23
      NEW M2 ( 6345 6597 ) VIA23
      NEW M2 ( 3645 4437 ) VIA23
      NEW M2 ( 3645 6363 ) VIA23
      NEW M2 ( 6345 6363 ) VIA23
      NEW M2 ( 3645 6597 ) VIA23
      NEW M2 ( 19845 6597 ) VIA23
      NEW M2 ( 19845 3357 ) VIA23
      NEW M2 ( 19737 2853 ) VIA23
      NEW M2 ( 19845 2853 ) VIA23
      NEW M1 ( 20385 12537 ) VIA12
      NEW M2 ( 20385 12537 ) VIA23
      NEW M2 ( 20385 12420 ) VIA23
      NEW M2 ( 21105 12420 ) VIA23
      NEW M3 ( 21105 14268 ) VIA34
      NEW M4 ( 21420 14268 ) VIA45
      NEW M2 ( 20385 12375 ) VIA23
      NEW M2 ( 19845 12375 ) VIA23
      NEW M2 ( 12969 2817 ) VIA23
      NEW M2 ( 12969 2700 ) VIA23
      NEW M2 ( 11097 2700 ) VIA23
      NEW M2 ( 11097 2817 ) VIA23
      NEW M2 ( 17685 12537 ) RECT ( -23 -9 0 9 ) 
      NEW M3 ( 6345 2817 ) RECT ( -9 -23 9 0 ) 
      NEW M3 ( 6345 6363 ) RECT ( -9 -23 9 0 ) 
      NEW M2 ( 20385 12537 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 19845 12375 ) RECT ( -23 -9 0 9 )  ;
    - enable ( PIN enable ) ( gate ENA ) + USE SIGNAL
      + ROUTED M3 ( 22833 10341 ) ( * 10476 )
      NEW M4 ( 22833 10476 ) ( 25884 * 0 )
      NEW M3 ( 22797 10260 ) ( * 10341 )
      NEW M2 ( 21681 10260 ) ( 22797 * )
      NEW M3 ( 21681 10260 ) ( * 10449 )
      NEW M2 ( 22797 10341 ) ( 22833 * )
      NEW M2 ( 22833 10341 ) VIA23
      NEW M3 ( 22833 10476 ) VIA34
      NEW M2 ( 22797 10341 ) VIA23
      NEW M2 ( 22797 10260 ) VIA23
      NEW M2 ( 21681 10260 ) VIA23
      NEW M1 ( 21681 10449 ) VIA12
      NEW M2 ( 21681 10449 ) VIA23
      NEW M2 ( 21681 10449 ) RECT ( -23 -9 0 9 )  ;
    - gated_inverted ( clock_gated Y ) ( gated_q_reg\[0\] CLK ) ( gated_q_reg\[1\] CLK ) + USE SIGNAL
      + ROUTED M3 ( 17397 12420 ) ( * 12465 )
      NEW M3 ( 20097 11493 ) ( * 12465 )
      NEW M2 ( 20097 11493 ) ( 21735 * )
      NEW M2 ( 17397 12420 ) ( 20097 * )
      NEW M2 ( 17397 12420 ) VIA23
      NEW M1 ( 17397 12465 ) VIA12
      NEW M2 ( 17397 12465 ) VIA23
      NEW M1 ( 20097 12465 ) VIA12
      NEW M2 ( 20097 12465 ) VIA23
      NEW M2 ( 20097 11493 ) VIA23
      NEW M1 ( 21735 11493 ) VIA12
      NEW M2 ( 20097 12420 ) VIA23
      NEW M2 ( 17397 12465 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 20097 12465 ) RECT ( -23 -9 0 9 ) 
      NEW M3 ( 20097 12420 ) RECT ( -9 -23 9 0 )  ;
    - gated_net ( gate GCLK ) ( clock_gated A ) + USE SIGNAL
      + ROUTED M2 ( 21645 11565 ) ( 22545 * )
      NEW M3 ( 22545 10485 ) ( * 11565 )
      NEW M1 ( 22545 10485 ) VIA12
      NEW M2 ( 22545 10485 ) VIA23
      NEW M2 ( 22545 11565 ) VIA23
      NEW M1 ( 21645 11565 ) VIA12
      NEW M2 ( 22545 10485 ) RECT ( -23 -9 0 9 )  ;
    - pclk ( PIN pclk ) ( apb_q_reg\[0\] CLK ) ( apb_q_reg\[1\] CLK ) ( apb_q_reg\[2\] CLK ) + USE SIGNAL
      + ROUTED M3 ( 6849 2655 ) ( * 2700 )
      NEW M3 ( 17397 2700 ) ( * 2745 )
      NEW M3 ( 4437 2700 ) ( * 2745 )
      NEW M4 ( 4428 2700 ) ( 4437 * )
      NEW M5 ( 4428 16 0 ) ( * 2700 )
      NEW M3 ( 4437 2655 ) ( * 2700 )
      NEW M2 ( 4437 2655 ) ( 6849 * )
      NEW M3 ( 10917 2547 ) ( * 2781 )
      NEW M2 ( 10917 2547 ) ( 13041 * )
      NEW M3 ( 13041 2547 ) ( * 2700 )
      NEW M2 ( 6849 2700 ) ( 10917 * )
      NEW M2 ( 13041 2700 ) ( 17397 * )
      NEW M2 ( 6849 2655 ) VIA23
      NEW M2 ( 6849 2700 ) VIA23
      NEW M2 ( 17397 2700 ) VIA23
      NEW M1 ( 17397 2745 ) VIA12
      NEW M2 ( 17397 2745 ) VIA23
      NEW M1 ( 4437 2745 ) VIA12
      NEW M2 ( 4437 2745 ) VIA23
      NEW M3 ( 4437 2700 ) VIA34
      NEW M4 ( 4428 2700 ) VIA45
      NEW M2 ( 4437 2655 ) VIA23
      NEW M1 ( 10917 2781 ) VIA12
      NEW M2 ( 10917 2781 ) VIA23
      NEW M2 ( 10917 2547 ) VIA23
      NEW M2 ( 13041 2547 ) VIA23
      NEW M2 ( 13041 2700 ) VIA23
      NEW M2 ( 10917 2700 ) VIA23
      NEW M2 ( 17397 2745 ) RECT ( -23 -9 0 9 ) 
      NEW M2 ( 4437 2745 ) RECT ( -23 -9 0 9 ) 
      NEW M4 ( 4437 2700 ) RECT ( 0 -12 55 12 ) 
      NEW M2 ( 10917 2781 ) RECT ( -23 -9 0 9 ) 
      NEW M3 ( 10917 2700 ) RECT ( -9 -23 9 0 )  ;
    - scan_en ( PIN scan_en ) ( west_q_reg\[0\] SE ) ( west_q_reg\[0\] SI ) ( west_q_reg\[1\] SE ) ( west_q_reg\[1\] SI ) ( west_q_reg\[2\] SE ) ( west_q_reg\[2\] SI )
      ( west_q_reg\[3\] SE ) ( west_q_reg\[3\] SI ) ( east_q_reg\[0\] SE ) ( east_q_reg\[0\] SI ) ( east_q_reg\[1\] SE ) ( east_q_reg\[1\] SI ) ( east_q_reg\[2\] SE ) ( east_q_reg\[2\] SI )
      ( gated_q_reg\[0\] SE ) ( gated_q_reg\[0\] SI ) ( gated_q_reg\[1\] SE ) ( gated_q_reg\[1\] SI ) ( apb_q_reg\[0\] SE ) ( apb_q_reg\[0\] SI ) ( apb_q_reg\[1\] SE ) ( apb_q_reg\[1\] SI )
      ( apb_q_reg\[2\] SE ) ( apb_q_reg\[2\] SI ) + USE SIGNAL
      + ROUTED M2 ( 17325 2817 ) ( 17505 * )
      NEW M3 ( 17325 2745 ) ( * 2817 )
      NEW M3 ( 17793 2655 ) ( * 2817 )
      NEW M2 ( 17325 2655 ) ( 17793 * )
      NEW M3 ( 17325 2655 ) ( * 2745 )
      NEW M3 ( 18801 2655 ) ( * 2745 )
      NEW M2 ( 17793 2655 ) ( 18801 * )
      NEW M3 ( 18225 12465 ) ( * 12645 )
      NEW M2 ( 17793 12537 ) ( 18081 * )
      NEW M3 ( 18081 12537 ) ( * 12645 )
      NEW M2 ( 18081 12645 ) ( 18225 * )
      NEW M2 ( 5517 2745 0 ) ( 6273 * )
      NEW M2 ( 4905 2817 0 ) ( 5661 * )
      NEW M3 ( 5661 2745 ) ( * 2817 )
      NEW M2 ( 18801 2745 ) ( 19953 * )
      NEW M3 ( 19953 9765 ) ( * 9837 )
      NEW M3 ( 6453 4320 ) ( * 4437 )
      NEW M2 ( 6273 4320 ) ( 6453 * )
      NEW M3 ( 4437 4320 ) ( * 4365 )
      NEW M2 ( 4437 4320 ) ( 6273 * )
      NEW M3 ( 3825 4320 ) ( * 4437 )
      NEW M2 ( 3825 4320 ) ( 4437 * )
      NEW M3 ( 3825 4437 ) ( * 6525 )
      NEW M3 ( 6453 4437 ) ( * 6525 )
      NEW M3 ( 3825 6525 ) ( * 6597 )
      NEW M3 ( 6453 6525 ) ( * 6597 )
      NEW M3 ( 6273 2745 ) ( * 4365 )
      NEW M3 ( 21573 6525 ) ( * 6597 )
      NEW M2 ( 19953 6750 ) ( 21573 * )
      NEW M3 ( 21573 6597 ) ( * 6750 )
      NEW M3 ( 19953 3357 ) ( * 6750 )
      NEW M3 ( 19953 3285 ) ( * 3357 )
      NEW M3 ( 19953 2745 ) ( * 3285 )
      NEW M3 ( 19953 6750 ) ( * 9765 )
      NEW M3 ( 20493 12465 ) ( * 14316 )
      NEW M4 ( 20493 14316 ) ( 21708 * )
      NEW M5 ( 21708 14316 ) ( * 15056 0 )
      NEW M3 ( 19953 12645 ) ( * 12690 )
      NEW M2 ( 19953 12690 ) ( 20493 * )
      NEW M2 ( 18225 12645 ) ( 19953 * )
      NEW M3 ( 19953 9837 ) ( * 12645 )
      NEW M3 ( 11313 2655 ) ( * 2817 )
      NEW M2 ( 11025 2655 ) ( 11313 * )
      NEW M3 ( 11025 2655 ) ( * 2745 )
      NEW M3 ( 13077 2655 ) ( * 2745 )
      NEW M2 ( 11313 2655 ) ( 13077 * )
      NEW M2 ( 6273 2745 ) ( 11025 * 0 )
      NEW M2 ( 13077 2745 ) ( 17325 * )
      NEW M1 ( 17505 2817 ) VIA12
      NEW M2 ( 17325 2817 ) VIA23
      NEW M2 ( 17325 2745 ) VIA23
      NEW M2 ( 17793 2817 ) VIA23
      NEW M2 ( 17793 2655 ) VIA23
      NEW M2 ( 17325 2655 ) VIA23
      NEW M2 ( 18801 2745 ) VIA23
      NEW M2 ( 18801 2655 ) VIA23
      NEW M2 ( 18225 12465 ) VIA23
      NEW M2 ( 18225 12645 ) VIA23
      NEW M1 ( 17793 12537 ) VIA12
      NEW M2 ( 18081 12537 ) VIA23
      NEW M2 ( 18081 12645 ) VIA23
      NEW M2 ( 6273 2745 ) VIA23
      NEW M2 ( 5661 2817 ) VIA23
      NEW M2 ( 5661 2745 ) VIA23
      NEW M2 ( 19953 2745 ) VIA23
      NEW M2 ( 19953 9765 ) VIA23
      NEW M2 ( 19953 9837 ) VIA23
      NEW M2 ( 6273 4365 ) VIA23
      NEW M2 ( 6453 4437 ) VIA23
      NEW M2 ( 6453 4320 ) VIA23
      NEW M2 ( 6273 4320 ) VIA23
      NEW M2 ( 4437 4365 ) VIA23
      NEW M2 ( 4437 4320 ) VIA23
      NEW M2 ( 3825 4437 ) VIA23
      NEW M2 ( 3825 4320 ) VIA23
      NEW M2 ( 3825 6525 ) VIA23
      NEW M2 ( 6453 6525 ) VIA23
      NEW M2 ( 3825 6597 ) VIA23
      NEW M2 ( 6453 6597 ) VIA23
      NEW M2 ( 21573 6597 ) VIA23
      NEW M2 ( 21573 6525 ) VIA23
      NEW M2 ( 19953 6750 ) VIA23
      NEW M2 ( 21573 6750 ) VIA23
      NEW M2 ( 19953 3357 ) VIA23
      NEW M2 ( 19953 3285 ) VIA23
      NEW M2 ( 20493 12465 ) VIA23
      NEW M3 ( 20493 14316 ) VIA34
      NEW M4 ( 21708 14316 ) VIA45
      NEW M1 ( 20493 12537 ) VIA12
      NEW M2 ( 20493 12537 ) VIA23
      NEW M2 ( 19953 12645 ) VIA23
      NEW M2 ( 19953 12690 ) VIA23
      NEW M2 ( 20493 12690 ) VIA23
      NEW M2 ( 11313 2817 ) VIA23
      NEW M2 ( 11313 2655 ) VIA23
      NEW M2 ( 11025 2655 ) VIA23
      NEW M2 ( 11025 2745 ) VIA23
      NEW M2 ( 13077 2745 ) VIA23
      NEW M2 ( 13077 2655 ) VIA23
      NEW M2 ( 5661 2745 ) RECT ( -23 -9 0 9 ) 
      NEW M3 ( 6273 4320 ) RECT ( -9 -23 9 0 ) 
      NEW M2 ( 20493 12537 ) RECT ( -23 -9 0 9 ) 
      NEW M3 ( 20493 12537 ) RECT ( -9 -23 9 0 ) 
      NEW M3 ( 20493 12690 ) RECT ( -9 -23 9 0 )  ;
    - test_mode ( PIN test_mode ) ( gate SE ) + USE SIGNAL
      + ROUTED M4 ( 23337 10380 ) ( 25884 * 0 )
      NEW M3 ( 23337 10380 ) ( * 10530 )
      NEW M2 ( 21735 10341 ) ( 21753 * )
      NEW M3 ( 21753 10341 ) ( * 10530 )
      NEW M2 ( 21753 10530 ) ( 23337 * )
      NEW M3 ( 23337 10380 ) VIA34
      NEW M2 ( 23337 10530 ) VIA23
      NEW M1 ( 21735 10341 ) VIA12
      NEW M2 ( 21753 10341 ) VIA23
      NEW M2 ( 21753 10530 ) VIA23 ;
END NETS
END DESIGN
