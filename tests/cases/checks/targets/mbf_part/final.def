VERSION 5.8 ;
DESIGN mbf_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 80000 ) ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
