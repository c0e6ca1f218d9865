VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rrc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 239328 390960 ) ;
COMPONENTS 4 ;
    - u_slice0 rrc_slice + FIXED ( 1728 207360 ) N ;
    - u_slice1 rrc_slice + FIXED ( 1728 25920 ) N ;
    - u_slice2 rrc_slice + FIXED ( 130464 205200 ) FN ;
    - u_slice3 rrc_slice + FIXED ( 130464 25920 ) FN ;
END COMPONENTS
END DESIGN
