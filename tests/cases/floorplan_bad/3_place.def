# Bad input for scripts/check_floorplan.py. Faults: a macro turned by 90
# degrees and only one of twelve, a cell and a supply strap in the keep-out,
# no routing blockage on M9, a MAC port on the west edge, supply pins on M8,
# a signal routed on M8, and one chain that ends on a synchronizer's first
# stage, whose data come from the other clock.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gunnison_psb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 56160 56160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 1080 54810 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_queue.u_pool.g_bank\[0\].u_low.u_macro fakeram_256x64 + FIXED ( 5000 5000 ) E ;
    - stray INVx1_ASAP7_75t_R + PLACED ( 40000 2000 ) N ;
    - first SDFHx1_ASAP7_75t_R + PLACED ( 2000 40000 ) N ;
    - u_ahb.u_ack_sync.meta$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 40000 ) N ;
    - u_regs.xack$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 6000 40000 ) N ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M8 ( -800 -800 ) ( 800 800 )
        + FIXED ( 20000 20000 ) N ;
    - mac_tsf[0] + NET mac_tsf[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 20000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 5000 0 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 6000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 7000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 8000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 9000 0 ) N ;
END PINS
BLOCKAGES 9 ;
    - PLACEMENT RECT ( 25080 1080 ) ( 55080 31080 ) ;
    - LAYER M1 RECT ( 25080 0 ) ( 56160 31080 ) ;
    - LAYER M2 RECT ( 25080 0 ) ( 56160 31080 ) ;
    - LAYER M3 RECT ( 25080 0 ) ( 56160 31080 ) ;
    - LAYER M4 RECT ( 25080 0 ) ( 56160 31080 ) ;
    - LAYER M5 RECT ( 25080 0 ) ( 56160 31080 ) ;
    - LAYER M6 RECT ( 25080 0 ) ( 56160 31080 ) ;
    - LAYER M7 RECT ( 25080 0 ) ( 56160 31080 ) ;
    - LAYER M8 RECT ( 25080 0 ) ( 56160 31080 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 1080 20000 ) ( 40000 * ) ;
END SPECIALNETS
NETS 7 ;
    - clk ( PIN clk ) ( first CLK ) ( u_ahb.u_ack_sync.meta$_SDFF_PP0_ CLK ) + USE SIGNAL ;
    - hclk ( PIN hclk ) ( u_regs.xack$_SDFF_PP0_ CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first SE ) ( u_ahb.u_ack_sync.meta$_SDFF_PP0_ SE ) ( u_regs.xack$_SDFF_PP0_ SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - first_qn ( first QN ) ( u_ahb.u_ack_sync.meta$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - xack ( u_regs.xack$_SDFF_PP0_ QN ) ( u_ahb.u_ack_sync.meta$_SDFF_PP0_ D ) + USE SIGNAL
      + ROUTED M8 ( 6000 40000 ) ( 4000 * ) ;
    - scan_out[0] ( u_ahb.u_ack_sync.meta$_SDFF_PP0_ QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
