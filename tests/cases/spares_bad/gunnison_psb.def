# Bad input for scripts/check_spares.py: one island of two spares in place of
# the specification's 24, one spare input on the VSS rail with no tie cell,
# one spare output that drives a logic cell, and one spare left unfixed.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gunnison_psb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 191592 147960 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3508 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 3508 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - spare_c0r0_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 14256 1080 ) N ;
    - spare_c0r0_inv_0 INVx1_ASAP7_75t_R + PLACED ( 14580 1080 ) N ;
    - spare_c0r0_tielo_gates TIELOx1_ASAP7_75t_R + FIXED ( 14742 1080 ) N ;
    - u_logic INVx1_ASAP7_75t_R + PLACED ( 20000 1350 ) FS ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) ( spare_c0r0_nand2_0 A ) + USE GROUND ;
END SPECIALNETS
NETS 3 ;
    - spare_c0r0_lo_gates ( spare_c0r0_tielo_gates L ) ( spare_c0r0_nand2_0 B ) ( spare_c0r0_inv_0 A ) + USE SIGNAL ;
    - spare_c0r0_inv_y ( spare_c0r0_inv_0 Y ) ( u_logic A ) + USE SIGNAL ;
    - logic_y ( u_logic Y ) + USE SIGNAL ;
END NETS
END DESIGN
