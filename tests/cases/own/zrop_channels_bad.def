VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zrop ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 312000 ) ;
COMPONENTS 2 ;
    - u_ingress zrop_ingress + FIXED ( 0 0 ) N ;
    - u_bank1 zrop_ingress + FIXED ( 100000 0 ) N ;
END COMPONENTS
END DESIGN
