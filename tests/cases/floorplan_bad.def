VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cgra_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 190000 ) ;
ROW ROW_700_1 asap7sc7p5t 0 189000 N DO 2962 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - g_bank[0].u_spm.u_ram fakeram_256x64 + FIXED ( 60000 140000 ) E ;
    - u_keepout_cell INVx1_ASAP7_75t_L + PLACED ( 150000 180000 ) N ;
    - u_row_cell INVx1_ASAP7_75t_L + PLACED ( 20000 20000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + PLACED ( 80012 189952 ) N ;
    - done + NET done + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + PLACED ( 48 100012 ) N ;
END PINS
END DESIGN
