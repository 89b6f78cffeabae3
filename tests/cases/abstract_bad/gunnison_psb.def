# Outline for the keep-out checks' bad inputs, this folder's LEF and the GDS
# of tests/cases/keepout_gds_bad.py: the die, one row in the keep-out's band
# and one full row above it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gunnison_psb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 191592 147960 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2952 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 1080 31320 N DO 3508 BY 1 STEP 54 0 ;
END DESIGN
