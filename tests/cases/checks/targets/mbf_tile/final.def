VERSION 5.8 ;
DESIGN mbf_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 660000 170000 ) ;
COMPONENTS 4 ;
    - u_part0 mbf_part + FIXED ( 4032 88750 ) N ;
    - u_part1 mbf_part + FIXED ( 168000 88750 ) N ;
    - u_part2 mbf_part + FIXED ( 342016 88750 ) N ;
    - u_part3 mbf_part + FIXED ( 506032 88750 ) N ;
END COMPONENTS
END DESIGN
