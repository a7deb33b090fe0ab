VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN new_cache_way ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 2 ;
    - u_way0_lo fakeram_256x64 + PLACED ( 5000 5000 ) N ;
    - u_way0_hi fakeram_256x64 + PLACED ( 25000 5000 ) N ;
END COMPONENTS
END DESIGN
