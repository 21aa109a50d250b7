VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sines_dtm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1037 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1037 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 57570 N DO 1037 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_macro0 fakeregfile_64x64 + FIXED ( 4000 20000 ) N ;
    - u_macro1 fakeregfile_64x64 + FIXED ( 11000 20000 ) N ;
    - u_macro2 fakeregfile_64x64 + FIXED ( 18000 20000 ) N ;
    - u_macro3 fakeregfile_64x64 + FIXED ( 25000 20000 ) N ;
    - u_macro4 fakeregfile_64x64 + FIXED ( 32000 20000 ) N ;
    - u_macro5 fakeregfile_64x64 + FIXED ( 39000 20000 ) N ;
    - u_macro6 fakeregfile_64x64 + FIXED ( 46000 20000 ) N ;
    - u_clock_ctrl.u_gate_north.g_x1.u_icg ICGx1_ASAP7_75t_R + PLACED ( 3000 50000 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + PLACED ( 200 5000 ) N ;
    - dl0_tx_valid + NET dl0_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + PLACED ( 200 30000 ) N ;
END PINS
NETS 2 ;
    - core_clk ( PIN core_clk ) ( u_clock_ctrl.u_gate_north.g_x1.u_icg CLK ) + USE SIGNAL ;
    - dl0_tx_valid ( PIN dl0_tx_valid ) + USE SIGNAL ;
END NETS
END DESIGN
