# Spare cells with four faults for the spare list check: spare_000_nand2_0/B on the
# logic net n_logic, spare_000_buf2/Y driving n_load, spare_000_inv4 PLACED rather than
# FIXED, and group spare_048 moved 50.22 um east into the keep-out.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cgra_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 161000 191000 ) ;
ROW ROW_0_1 asap7sc7p5t 0 0 N DO 2981 BY 1 STEP 54 0 ;
ROW ROW_706_1 asap7sc7p5t 0 190620 FS DO 2981 BY 1 STEP 54 0 ;
COMPONENTS 38 ;
    - spare_000_ao22 AO22x1_ASAP7_75t_L + FIXED ( 135216 270 ) FS ;
    - spare_000_aoi21 AOI21x1_ASAP7_75t_L + FIXED ( 135702 270 ) FS ;
    - spare_000_aoi22 AOI22x1_ASAP7_75t_L + FIXED ( 135216 0 ) N ;
    - spare_000_buf2 BUFx2_ASAP7_75t_L + FIXED ( 137160 0 ) N ;
    - spare_000_buf4 BUFx4_ASAP7_75t_L + FIXED ( 136134 270 ) FS ;
    - spare_000_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 133218 0 ) N ;
    - spare_000_flop_1 SDFHx1_ASAP7_75t_L + FIXED ( 133218 270 ) FS ;
    - spare_000_inv1_0 INVx1_ASAP7_75t_L + FIXED ( 137322 270 ) FS ;
    - spare_000_inv1_1 INVx1_ASAP7_75t_L + FIXED ( 137430 0 ) N ;
    - spare_000_inv4 INVx4_ASAP7_75t_L + PLACED ( 136188 0 ) N ;
    - spare_000_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 136512 0 ) N ;
    - spare_000_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 136512 270 ) FS ;
    - spare_000_nor2_0 NOR2x1_ASAP7_75t_L + FIXED ( 136836 0 ) N ;
    - spare_000_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 136836 270 ) FS ;
    - spare_000_oai21 OAI21x1_ASAP7_75t_L + FIXED ( 135756 0 ) N ;
    - spare_000_tie TIELOx1_ASAP7_75t_L + FIXED ( 137160 270 ) FS ;
    - spare_000_xnor2 XNOR2x1_ASAP7_75t_L + FIXED ( 134568 270 ) FS ;
    - spare_000_xor2 XOR2x1_ASAP7_75t_L + FIXED ( 134568 0 ) N ;
    - spare_048_ao22 AO22x1_ASAP7_75t_L + FIXED ( 142776 190620 ) N ;
    - spare_048_aoi21 AOI21x1_ASAP7_75t_L + FIXED ( 143262 190620 ) N ;
    - spare_048_aoi22 AOI22x1_ASAP7_75t_L + FIXED ( 142776 190350 ) FS ;
    - spare_048_buf2 BUFx2_ASAP7_75t_L + FIXED ( 144018 190620 ) N ;
    - spare_048_buf4 BUFx4_ASAP7_75t_L + FIXED ( 143478 189810 ) FS ;
    - spare_048_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 142128 189810 ) FS ;
    - spare_048_flop_1 SDFHx1_ASAP7_75t_L + FIXED ( 142128 190080 ) N ;
    - spare_048_inv1_0 INVx1_ASAP7_75t_L + FIXED ( 144126 190080 ) N ;
    - spare_048_inv1_1 INVx1_ASAP7_75t_L + FIXED ( 144180 189810 ) FS ;
    - spare_048_inv4 INVx4_ASAP7_75t_L + FIXED ( 143478 190080 ) N ;
    - spare_048_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 143694 190620 ) N ;
    - spare_048_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 143748 190350 ) FS ;
    - spare_048_nor2_0 NOR2x1_ASAP7_75t_L + FIXED ( 143802 190080 ) N ;
    - spare_048_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 143856 189810 ) FS ;
    - spare_048_oai21 OAI21x1_ASAP7_75t_L + FIXED ( 143316 190350 ) FS ;
    - spare_048_tie TIELOx1_ASAP7_75t_L + FIXED ( 144072 190350 ) FS ;
    - spare_048_xnor2 XNOR2x1_ASAP7_75t_L + FIXED ( 142128 190620 ) N ;
    - spare_048_xor2 XOR2x1_ASAP7_75t_L + FIXED ( 142128 190350 ) FS ;
    - _000100_ INVx1_ASAP7_75t_L + PLACED ( 130032 0 ) N ;
    - _000101_ INVx1_ASAP7_75t_L + PLACED ( 130032 270 ) FS ;
END COMPONENTS
NETS 4 ;
    - spare_000_low ( spare_000_tie L ) ( spare_000_flop_0 CLK ) ( spare_000_flop_1 CLK ) ( spare_000_inv1_0 A ) ( spare_000_inv1_1 A ) ( spare_000_inv4 A ) ( spare_000_buf2 A ) ( spare_000_buf4 A ) ( spare_000_nand2_0 A )
      ( spare_000_nand2_1 A ) ( spare_000_nand2_1 B ) ( spare_000_nor2_0 A ) ( spare_000_nor2_0 B ) ( spare_000_nor2_1 A ) ( spare_000_nor2_1 B ) ( spare_000_aoi21 A1 )
      ( spare_000_aoi21 A2 ) ( spare_000_aoi21 B ) ( spare_000_oai21 A1 ) ( spare_000_oai21 A2 ) ( spare_000_oai21 B ) ( spare_000_aoi22 A1 ) ( spare_000_aoi22 A2 ) ( spare_000_aoi22 B1 )
      ( spare_000_aoi22 B2 ) ( spare_000_ao22 A1 ) ( spare_000_ao22 A2 ) ( spare_000_ao22 B1 ) ( spare_000_ao22 B2 ) ( spare_000_xor2 A ) ( spare_000_xor2 B ) ( spare_000_xnor2 B )
      ( spare_000_xnor2 A ) ( spare_000_flop_0 D ) ( spare_000_flop_0 SE ) ( spare_000_flop_0 SI ) ( spare_000_flop_1 D ) ( spare_000_flop_1 SE ) ( spare_000_flop_1 SI ) + USE SIGNAL ;
    - spare_048_low ( spare_048_tie L ) ( spare_048_flop_0 CLK ) ( spare_048_flop_1 CLK ) ( spare_048_inv1_0 A ) ( spare_048_inv1_1 A ) ( spare_048_inv4 A ) ( spare_048_buf2 A ) ( spare_048_buf4 A ) ( spare_048_nand2_0 A )
      ( spare_048_nand2_0 B ) ( spare_048_nand2_1 A ) ( spare_048_nand2_1 B ) ( spare_048_nor2_0 A ) ( spare_048_nor2_0 B ) ( spare_048_nor2_1 A ) ( spare_048_nor2_1 B ) ( spare_048_aoi21 A1 )
      ( spare_048_aoi21 A2 ) ( spare_048_aoi21 B ) ( spare_048_oai21 A1 ) ( spare_048_oai21 A2 ) ( spare_048_oai21 B ) ( spare_048_aoi22 A1 ) ( spare_048_aoi22 A2 ) ( spare_048_aoi22 B1 )
      ( spare_048_aoi22 B2 ) ( spare_048_ao22 A1 ) ( spare_048_ao22 A2 ) ( spare_048_ao22 B1 ) ( spare_048_ao22 B2 ) ( spare_048_xor2 A ) ( spare_048_xor2 B ) ( spare_048_xnor2 B )
      ( spare_048_xnor2 A ) ( spare_048_flop_0 D ) ( spare_048_flop_0 SE ) ( spare_048_flop_0 SI ) ( spare_048_flop_1 D ) ( spare_048_flop_1 SE ) ( spare_048_flop_1 SI ) + USE SIGNAL ;
    - n_logic ( _000100_ Y ) ( spare_000_nand2_0 B ) + USE SIGNAL ;
    - n_load ( spare_000_buf2 Y ) ( _000101_ A ) + USE SIGNAL ;
END NETS
END DESIGN
