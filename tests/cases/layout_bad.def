VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cgra_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 190000 ) ;
ROW ROW_100_1 asap7sc7p5t 0 27000 N DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_slvt_a INVx2_ASAP7_75t_SL + PLACED ( 20000 27000 ) N ;
    - u_slvt_b INVx2_ASAP7_75t_SL + PLACED ( 30000 27000 ) N ;
    - u_lvt INVx2_ASAP7_75t_L + PLACED ( 40000 27000 ) N ;
END COMPONENTS
PINS 2 ;
    - bt_wr_ready + NET bt_wr_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + PLACED ( 10012 189952 ) N ;
    - bt_wr_valid + NET bt_wr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + PLACED ( 20012 189952 ) N ;
END PINS
NETS 2 ;
    - bt_wr_valid ( PIN bt_wr_valid ) ( u_slvt_a A ) + USE SIGNAL
      + ROUTED M5 ( 20012 189952 ) ( * 150000 ) VIA45
      NEW M3 ( 140000 150000 ) ( * 180000 )
      NEW M8 ( 20000 100000 ) ( 60000 * ) ;
    - bt_wr_ready ( PIN bt_wr_ready ) ( u_lvt Y ) + USE SIGNAL ;
END NETS
END DESIGN
