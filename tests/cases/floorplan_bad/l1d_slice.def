VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l1d_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 76788 109080 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1382 BY 1 STEP 54 0 ;
ROW ROW_395 asap7sc7p5t 1080 107730 N DO 1382 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_sram_b0_g0.u_macro fakeregfile_128x64 + FIXED ( 1080 1104 ) N ;
    - u_sram_b0_g1.u_macro fakeregfile_128x64 + FIXED ( 1080 34704 ) FN ;
    - u_sram_b0_g2.u_macro fakeregfile_128x64 + FIXED ( 1080 68304 ) FN ;
    - u_sram_b1_g0.u_macro fakeregfile_128x64 + FIXED ( 67224 1104 ) N ;
    - u_sram_b1_g1.u_macro fakeregfile_128x64 + FIXED ( 67224 34704 ) N ;
    - u_sram_b1_g2.u_macro fakeregfile_128x64 + FIXED ( 67224 68304 ) N ;
    - chain_first SDFHx1_ASAP7_75t_L + PLACED ( 30000 50220 ) N ;
    - chain_last SDFHx1_ASAP7_75t_L + PLACED ( 31000 50220 ) N ;
    - loose_flop SDFHx1_ASAP7_75t_SL + PLACED ( 32000 50220 ) N ;
    - select_in_strip AO32x1_ASAP7_75t_SL + PLACED ( 12000 50220 ) N ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -37314 -144 ) ( 37314 144 )
        + FIXED ( 38394 104577 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -37314 -144 ) ( 37314 144 )
        + FIXED ( 38394 101877 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 38400 108960 ) N ;
    - col_data[0] + NET col_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 20028 120 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 38400 120 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 16332 120 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 16428 120 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 62224 1104 ) ( 66224 102904 ) ;
END BLOCKAGES
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_first SI ) + USE SIGNAL ;
    - chain_link ( chain_first QN ) ( chain_last SI ) + USE SIGNAL ;
    - scan_out[0] ( chain_last QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain_first SE ) ( chain_last SE ) ( loose_flop SE ) + USE SIGNAL ;
END NETS
END DESIGN
