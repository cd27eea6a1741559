VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64320 44320 ) ;
ROW row_0 asap7sc7p5t 2160 2160 N DO 1111 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 2160 2430 FS DO 1111 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 2160 2700 N DO 1111 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 2160 2970 FS DO 1111 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_ifft.u_dl1.u_macro fakeregfile_64x64 + FIXED ( 20000 10000 ) W ;
    - u_input.sample_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
      + PLACED ( 32160 0 ) N ;
    - west_i[0] + NET west_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
      + PLACED ( 10000 0 ) N ;
END PINS
NETS 2 ;
    - clk_core ( PIN clk_core ) ( u_input.sample_reg CLK ) ;
    - west_i[0] ( PIN west_i[0] ) ( u_input.sample_reg D ) ;
END NETS
END DESIGN
