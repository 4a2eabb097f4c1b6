VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 602640 320760 ) ;
COMPONENTS 8 ;
    - u_partition0 mcr_partition + FIXED ( 44928 4320 ) N ;
    - u_partition1 mcr_partition + FIXED ( 44928 190080 ) FS ;
    - u_partition2 mcr_partition + FIXED ( 174960 4320 ) N ;
    - u_partition3 mcr_partition + FIXED ( 174960 190080 ) FS ;
    - u_partition4 mcr_partition + FIXED ( 304992 4320 ) N ;
    - u_partition5 mcr_partition + FIXED ( 304992 190080 ) FS ;
    - u_partition6 mcr_partition + FIXED ( 435024 4320 ) N ;
    - u_partition7 mcr_partition + FIXED ( 435024 190080 ) FS ;
END COMPONENTS
END DESIGN
