# Bad input for the strap check of scripts/check_floorplan.py: release 1.2's M8 and M9
# straps on the frozen outline, with the VDD M8 strap of the feed row at y = 52.38 um
# moved 0.54 um north, the VSS M9 strap at x = 3.78 um left out and a VDD M9 strap
# added at x = 184.68 um.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gunnison_psb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 191592 147960 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3508 BY 1 STEP 54 0 ;
ROW ROW_539 asap7sc7p5t 1080 146610 FS DO 3508 BY 1 STEP 54 0 ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 181980 32080 ) ( 181980 146889 )
      NEW M9 2000 + SHAPE STRIPE ( 184680 32080 ) ( 184680 146889 )
      NEW M9 2000 + SHAPE STRIPE ( 171180 32080 ) ( 171180 146889 )
      NEW M9 2000 + SHAPE STRIPE ( 160380 32080 ) ( 160380 146889 )
      NEW M9 2000 + SHAPE STRIPE ( 149580 1071 ) ( 149580 146889 )
      NEW M9 2000 + SHAPE STRIPE ( 138780 1071 ) ( 138780 146889 )
      NEW M9 2000 + SHAPE STRIPE ( 127980 1071 ) ( 127980 146889 )
      NEW M9 2000 + SHAPE STRIPE ( 117180 1071 ) ( 117180 146889 )
      NEW M9 2000 + SHAPE STRIPE ( 106380 1071 ) ( 106380 146889 )
      NEW M9 2000 + SHAPE STRIPE ( 95580 1071 ) ( 95580 146889 )
      NEW M9 2000 + SHAPE STRIPE ( 84780 1071 ) ( 84780 146889 )
      NEW M9 2000 + SHAPE STRIPE ( 73980 1071 ) ( 73980 146889 )
      NEW M9 2000 + SHAPE STRIPE ( 63180 1071 ) ( 63180 146889 )
      NEW M9 2000 + SHAPE STRIPE ( 52380 1071 ) ( 52380 146889 )
      NEW M9 2000 + SHAPE STRIPE ( 41580 1071 ) ( 41580 146889 )
      NEW M9 2000 + SHAPE STRIPE ( 30780 1071 ) ( 30780 146889 )
      NEW M9 2000 + SHAPE STRIPE ( 19980 1071 ) ( 19980 146889 )
      NEW M9 2000 + SHAPE STRIPE ( 9180 1071 ) ( 9180 146889 )
      NEW M8 2000 + SHAPE STRIPE ( 3896 138780 ) ( 188040 138780 )
      NEW M8 2000 + SHAPE STRIPE ( 3896 127980 ) ( 188040 127980 )
      NEW M8 2000 + SHAPE STRIPE ( 3896 117180 ) ( 188040 117180 )
      NEW M8 2000 + SHAPE STRIPE ( 3896 106380 ) ( 188040 106380 )
      NEW M8 2000 + SHAPE STRIPE ( 3896 95580 ) ( 188040 95580 )
      NEW M8 2000 + SHAPE STRIPE ( 3896 84780 ) ( 188040 84780 )
      NEW M8 2000 + SHAPE STRIPE ( 3896 73980 ) ( 188040 73980 )
      NEW M8 2000 + SHAPE STRIPE ( 3896 63180 ) ( 188040 63180 )
      NEW M8 2000 + SHAPE STRIPE ( 3896 52920 ) ( 188040 52920 )
      NEW M8 2000 + SHAPE STRIPE ( 3896 41580 ) ( 188040 41580 )
      NEW M8 2000 + SHAPE STRIPE ( 3896 30780 ) ( 155640 30780 )
      NEW M8 2000 + SHAPE STRIPE ( 3896 19980 ) ( 155640 19980 )
      NEW M8 2000 + SHAPE STRIPE ( 3896 9180 ) ( 155640 9180 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 2000 + SHAPE STRIPE ( 187380 32080 ) ( 187380 146889 )
      NEW M9 2000 + SHAPE STRIPE ( 176580 32080 ) ( 176580 146889 )
      NEW M9 2000 + SHAPE STRIPE ( 165780 32080 ) ( 165780 146889 )
      NEW M9 2000 + SHAPE STRIPE ( 154980 1071 ) ( 154980 146889 )
      NEW M9 2000 + SHAPE STRIPE ( 144180 1071 ) ( 144180 146889 )
      NEW M9 2000 + SHAPE STRIPE ( 133380 1071 ) ( 133380 146889 )
      NEW M9 2000 + SHAPE STRIPE ( 122580 1071 ) ( 122580 146889 )
      NEW M9 2000 + SHAPE STRIPE ( 111780 1071 ) ( 111780 146889 )
      NEW M9 2000 + SHAPE STRIPE ( 100980 1071 ) ( 100980 146889 )
      NEW M9 2000 + SHAPE STRIPE ( 90180 1071 ) ( 90180 146889 )
      NEW M9 2000 + SHAPE STRIPE ( 79380 1071 ) ( 79380 146889 )
      NEW M9 2000 + SHAPE STRIPE ( 68580 1071 ) ( 68580 146889 )
      NEW M9 2000 + SHAPE STRIPE ( 57780 1071 ) ( 57780 146889 )
      NEW M9 2000 + SHAPE STRIPE ( 46980 1071 ) ( 46980 146889 )
      NEW M9 2000 + SHAPE STRIPE ( 36180 1071 ) ( 36180 146889 )
      NEW M9 2000 + SHAPE STRIPE ( 25380 1071 ) ( 25380 146889 )
      NEW M9 2000 + SHAPE STRIPE ( 14580 1071 ) ( 14580 146889 )
      NEW M8 2000 + SHAPE STRIPE ( 2780 144180 ) ( 188380 144180 )
      NEW M8 2000 + SHAPE STRIPE ( 2780 133380 ) ( 188380 133380 )
      NEW M8 2000 + SHAPE STRIPE ( 2780 122580 ) ( 188380 122580 )
      NEW M8 2000 + SHAPE STRIPE ( 2780 111780 ) ( 188380 111780 )
      NEW M8 2000 + SHAPE STRIPE ( 2780 100980 ) ( 188380 100980 )
      NEW M8 2000 + SHAPE STRIPE ( 2780 90180 ) ( 188380 90180 )
      NEW M8 2000 + SHAPE STRIPE ( 2780 79380 ) ( 188380 79380 )
      NEW M8 2000 + SHAPE STRIPE ( 2780 68580 ) ( 188380 68580 )
      NEW M8 2000 + SHAPE STRIPE ( 2780 57780 ) ( 188380 57780 )
      NEW M8 2000 + SHAPE STRIPE ( 2780 46980 ) ( 188380 46980 )
      NEW M8 2000 + SHAPE STRIPE ( 2780 36180 ) ( 188380 36180 )
      NEW M8 2000 + SHAPE STRIPE ( 2780 25380 ) ( 155980 25380 )
      NEW M8 2000 + SHAPE STRIPE ( 2780 14580 ) ( 155980 14580 )
      NEW M8 2000 + SHAPE STRIPE ( 2780 3780 ) ( 155980 3780 ) ;
END SPECIALNETS
END DESIGN
