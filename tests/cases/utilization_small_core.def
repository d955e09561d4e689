# Floorplan whose core is too small for its cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsmux ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 32184 35640 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 556 BY 124 STEP 54 270 ;
END DESIGN
