VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN old_cache_way ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 1 ;
    - u_way0 fakeram_256x128 + PLACED ( 5000 5000 ) N ;
END COMPONENTS
END DESIGN
