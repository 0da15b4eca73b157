VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;

COMPONENTS 11 ;
- u_flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- u_flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
- u_flop_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
- u_flop_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
- u_flop_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
- u_flop_5 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1350 ) FS ;
- hold1 BUFx2_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
- port_delay_2 BUFx2_ASAP7_75t_L + PLACED ( 4590 1080 ) N ;
- u_delay HB4xp67_ASAP7_75t_L + PLACED ( 4320 1350 ) FS ;
- u_tap TAPCELL_ASAP7_75t_L + PLACED ( 864 1080 ) N ;
- u_fill FILLER_ASAP7_75t_L + PLACED ( 4860 1080 ) N ;
END COMPONENTS

END DESIGN
