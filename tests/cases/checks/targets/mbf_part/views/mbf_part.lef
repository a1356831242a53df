MACRO mbf_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 160 BY 80 ;
END mbf_part
