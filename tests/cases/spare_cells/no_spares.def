VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frag_reasm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20240 10880 ) ;
COMPONENTS 3 ;
    - driver sky130_fd_sc_hd__buf_1 + PLACED ( 4600 2720 ) N ;
    - repeater sky130_fd_sc_hd__buf_1 + PLACED ( 9200 2720 ) N ;
    - load sky130_fd_sc_hd__buf_1 + FIXED ( 13800 2720 ) N ;
END COMPONENTS
END DESIGN
