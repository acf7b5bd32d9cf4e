VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 2000 ) ;
COMPONENTS 2 ;
    - _001_ AND2x2_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - pad_0 PADCELL + FIXED ( 2000 0 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
