VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN seriema_voq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
VIAS 1 ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( -9 -9 ) ( 9 9 ) ;
END VIAS
COMPONENTS 4 ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 540 270 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 1620 270 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 2700 270 ) N ;
    - u_nor NOR2x1_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 4320 540 ) ;
    - net_b + USE SIGNAL
      + ROUTED M2 18 ( 1746 351 ) ( 2790 351 )
      NEW M2 18 ( 2772 351 ) ( 2804 351 )
      NEW M1 0 ( 1755 351 ) VIA12
      NEW M1 0 ( 2781 351 ) VIA12 ;
END SPECIALNETS
NETS 3 ;
    - net_a ( u_and Y ) ( u_inv A ) + USE SIGNAL
      + ROUTED M2 ( 729 405 ) ( 1701 * )
      NEW M1 ( 729 405 ) VIA12
      NEW M1 ( 1701 405 ) VIA12 ;
    - net_b ( u_inv Y ) ( u_buf A ) + USE SIGNAL
      + ROUTED M2 ( 1755 351 ) ( 2781 * )
      NEW M1 ( 1755 351 ) VIA12
      NEW M1 ( 2781 351 ) VIA12 ;
    - net_c ( u_buf Y ) ( u_nor A ) ( u_nor B ) + USE SIGNAL
      + ROUTED M4 ( 837 1092 ) ( 2835 * )
      NEW M3 ( 2835 351 ) ( * 1092 )
      NEW M3 ( 837 945 ) ( * 1092 )
      NEW M2 ( 729 945 ) ( 837 * )
      NEW M3 ( 2835 1092 ) VIA34
      NEW M3 ( 837 1092 ) VIA34
      NEW M2 ( 2835 351 ) VIA23_1_3_36_36
      NEW M2 ( 837 1017 ) VIA23
      NEW M2 ( 837 945 ) VIA23
      NEW M1 ( 2835 351 ) VIA12
      NEW M1 ( 837 1017 ) VIA12
      NEW M1 ( 729 945 ) VIA12 ;
END NETS
END DESIGN
