# Bad input for scripts/check_floorplan.py: a 54 x 54 um core, not the frozen
# outline, with one macro and three flops.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gunnison_psb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 56160 56160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 1080 54810 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_queue.u_pool.g_bank\[0\].u_low.u_macro fakeram_256x64 + FIXED ( 5000 5000 ) E ;
    - first SDFHx1_ASAP7_75t_R + PLACED ( 2000 40000 ) N ;
    - u_ahb.u_ack_sync.meta$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 40000 ) N ;
    - u_regs.xack$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 6000 40000 ) N ;
END COMPONENTS
END DESIGN
