VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skew_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;

COMPONENTS 10 ;
- u_root BUFx4_ASAP7_75t_L + PLACED ( 20000 20250 ) N ;
- u_flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 18000 21060 ) N ;
- u_flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 19500 21060 ) N ;
- u_flop_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 21000 21060 ) N ;
- u_flop_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 22500 21060 ) N ;
- u_delay_0 HB4xp67_ASAP7_75t_L + PLACED ( 22000 20250 ) N ;
- u_delay_1 HB4xp67_ASAP7_75t_L + PLACED ( 22500 20250 ) N ;
- u_delay_2 HB4xp67_ASAP7_75t_L + PLACED ( 23000 20250 ) N ;
- u_delay_3 HB4xp67_ASAP7_75t_L + PLACED ( 23500 20250 ) N ;
- u_flop_late DFFHQNx1_ASAP7_75t_L + PLACED ( 26000 21060 ) N ;
END COMPONENTS

PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -12 0 ) ( 12 48 )
  + PLACED ( 20000 0 ) N ;
- d + NET d + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 )
  + PLACED ( 22000 0 ) N ;
END PINS

NETS 7 ;
- clk ( PIN clk ) ( u_root A ) ;
- clk_root ( u_root Y ) ( u_flop_0 CLK ) ( u_flop_1 CLK ) ( u_flop_2 CLK ) ( u_flop_3 CLK ) ( u_delay_0 A ) ;
- delay_1 ( u_delay_0 Y ) ( u_delay_1 A ) ;
- delay_2 ( u_delay_1 Y ) ( u_delay_2 A ) ;
- delay_3 ( u_delay_2 Y ) ( u_delay_3 A ) ;
- clk_late ( u_delay_3 Y ) ( u_flop_late CLK ) ;
- d ( PIN d ) ( u_flop_0 D ) ( u_flop_1 D ) ( u_flop_2 D ) ( u_flop_3 D ) ( u_flop_late D ) ;
END NETS

END DESIGN
