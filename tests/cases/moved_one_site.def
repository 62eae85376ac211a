VERSION 5.8 ;
DESIGN pair ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - first INVx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - second INVx1_ASAP7_75t_R + PLACED ( 2214 2160 ) N ;
END COMPONENTS
END DESIGN
