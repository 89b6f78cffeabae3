# Bad input for scripts/check_spares.py with the change description
# change.eco beside it. The used NAND2 keeps B on its tie-off, the used TIEHI
# drives nothing, the used flip-flop's clock is on a tie net, a load of the
# description stays on its old net, and an inverter that the description
# does not name drives a logic cell.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gunnison_psb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 191592 147960 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3508 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 3508 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - spare_c0r0_tielo_flops TIELOx1_ASAP7_75t_R + FIXED ( 14256 1080 ) N ;
    - spare_c0r0_tielo_gates TIELOx1_ASAP7_75t_R + FIXED ( 14256 1350 ) FS ;
    - spare_c0r0_sdfh_0 SDFHx1_ASAP7_75t_R + FIXED ( 14418 1080 ) N ;
    - spare_c0r0_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 14418 1350 ) FS ;
    - spare_c0r0_inv_0 INVx1_ASAP7_75t_R + FIXED ( 14742 1350 ) FS ;
    - spare_c0r0_inv_1 INVx1_ASAP7_75t_R + FIXED ( 14904 1350 ) FS ;
    - spare_c0r0_tiehi_0 TIEHIx1_ASAP7_75t_R + FIXED ( 15066 1350 ) FS ;
    - u_drive_a INVx1_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
    - u_drive_b INVx1_ASAP7_75t_R + PLACED ( 20162 1080 ) N ;
    - u_load INVx1_ASAP7_75t_R + PLACED ( 20324 1080 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 8 ;
    - spare_c0r0_lo_flops ( spare_c0r0_tielo_flops L ) ( spare_c0r0_sdfh_0 CLK ) ( spare_c0r0_sdfh_0 SE ) ( spare_c0r0_sdfh_0 SI ) + USE SIGNAL ;
    - spare_c0r0_lo_gates ( spare_c0r0_tielo_gates L ) ( spare_c0r0_nand2_0 B ) ( spare_c0r0_inv_0 A ) ( spare_c0r0_inv_1 A ) + USE SIGNAL ;
    - logic_a ( u_drive_a Y ) ( spare_c0r0_nand2_0 A ) ( u_load A ) + USE SIGNAL ;
    - logic_b ( u_drive_b Y ) + USE SIGNAL ;
    - eco_1 ( spare_c0r0_nand2_0 Y ) ( spare_c0r0_sdfh_0 D ) + USE SIGNAL ;
    - eco_one ( spare_c0r0_tiehi_0 H ) + USE SIGNAL ;
    - spare_c0r0_inv_y ( spare_c0r0_inv_0 Y ) ( u_drive_b A ) + USE SIGNAL ;
    - load_y ( u_load Y ) + USE SIGNAL ;
END NETS
END DESIGN
