VERSION 5.8 ;
MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
END INVx1_ASAP7_75t_R
MACRO AOX21x1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
END AOX21x1_ASAP7_75t_R
END LIBRARY
