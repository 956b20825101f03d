VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jdir_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 520000 338580 ) ;
ROW ROW_0 asap7sc7p5t 2160 187920 N DO 9000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_bank0 jdir_bank + FIXED ( 2160 217620 ) N ;
    - u_bank1 jdir_bank + FIXED ( 267696 217620 ) N ;
    - u_bank2 jdir_bank + FIXED ( 2160 2160 ) FS ;
    - u_bank3 jdir_bank + FIXED ( 251856 2160 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
