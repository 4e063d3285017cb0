VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN share_cases ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 27000 ) ;
COMPONENTS 10 ;
    - b_root BUFx4_ASAP7_75t_R + PLACED ( 2000 10800 ) N ;
    - b_near BUFx4_ASAP7_75t_R + PLACED ( 8000 10800 ) N ;
    - r0 DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 10800 ) N ;
    - r1 DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 10800 ) N ;
    - oi INVx1_ASAP7_75t_R + PLACED ( 26000 10800 ) N ;
    - b_far0 BUFx2_ASAP7_75t_R + PLACED ( 4000 16200 ) N ;
    - b_far1 BUFx2_ASAP7_75t_R + PLACED ( 7000 16200 ) N ;
    - b_far2 BUFx2_ASAP7_75t_R + PLACED ( 10000 16200 ) N ;
    - b_far3 BUFx2_ASAP7_75t_R + PLACED ( 13000 16200 ) N ;
    - b_far4 BUFx2_ASAP7_75t_R + PLACED ( 16000 16200 ) N ;
END COMPONENTS
END DESIGN
