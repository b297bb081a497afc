VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bfe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 420000 210000 ) ;
COMPONENTS 5 ;
    - u_copy bfe_copy + FIXED ( 368000 4000 ) N ;
    - u_slice0 bfe_slice + FIXED ( 10000 4000 ) N ;
    - u_slice1 bfe_slice + FIXED ( 98000 4000 ) N ;
    - u_slice2 bfe_slice + FIXED ( 186000 4000 ) N ;
    - u_slice3 bfe_slice + FIXED ( 274000 4000 ) N ;
END COMPONENTS
END DESIGN
