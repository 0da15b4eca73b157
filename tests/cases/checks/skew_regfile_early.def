VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skew_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;

COMPONENTS 11 ;
- u_root BUFx4_ASAP7_75t_L + PLACED ( 20000 20250 ) N ;
- u_delay_0 HB4xp67_ASAP7_75t_L + PLACED ( 22000 20250 ) N ;
- u_delay_1 HB4xp67_ASAP7_75t_L + PLACED ( 22500 20250 ) N ;
- u_delay_2 HB4xp67_ASAP7_75t_L + PLACED ( 23000 20250 ) N ;
- u_delay_3 HB4xp67_ASAP7_75t_L + PLACED ( 23500 20250 ) N ;
- u_flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 18000 21060 ) N ;
- u_flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 19500 21060 ) N ;
- u_flop_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 21000 21060 ) N ;
- u_flop_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 22500 21060 ) N ;
- u_flop_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 26000 21060 ) N ;
- u_regfile fakeregfile_128x64 + PLACED ( 2000 3000 ) N ;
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
- clk_root ( u_root Y ) ( u_delay_0 A ) ( u_regfile rclk ) ( u_regfile wclk ) ;
- delay_1 ( u_delay_0 Y ) ( u_delay_1 A ) ;
- delay_2 ( u_delay_1 Y ) ( u_delay_2 A ) ;
- delay_3 ( u_delay_2 Y ) ( u_delay_3 A ) ;
- clk_flops ( u_delay_3 Y ) ( u_flop_0 CLK ) ( u_flop_1 CLK ) ( u_flop_2 CLK ) ( u_flop_3 CLK ) ( u_flop_4 CLK ) ;
- d ( PIN d ) ( u_flop_0 D ) ( u_flop_1 D ) ( u_flop_2 D ) ( u_flop_3 D ) ( u_flop_4 D )
  ( u_regfile wen_in ) ( u_regfile ren_in ) ( u_regfile raddr_in[0] )
  ( u_regfile raddr_in[1] ) ( u_regfile raddr_in[2] ) ( u_regfile raddr_in[3] )
  ( u_regfile raddr_in[4] ) ( u_regfile raddr_in[5] ) ( u_regfile raddr_in[6] )
  ( u_regfile waddr_in[0] ) ( u_regfile waddr_in[1] ) ( u_regfile waddr_in[2] )
  ( u_regfile waddr_in[3] ) ( u_regfile waddr_in[4] ) ( u_regfile waddr_in[5] )
  ( u_regfile waddr_in[6] ) ( u_regfile wdata_in[0] ) ( u_regfile wdata_in[1] )
  ( u_regfile wdata_in[2] ) ( u_regfile wdata_in[3] ) ( u_regfile wdata_in[4] )
  ( u_regfile wdata_in[5] ) ( u_regfile wdata_in[6] ) ( u_regfile wdata_in[7] )
  ( u_regfile wdata_in[8] ) ( u_regfile wdata_in[9] ) ( u_regfile wdata_in[10] )
  ( u_regfile wdata_in[11] ) ( u_regfile wdata_in[12] ) ( u_regfile wdata_in[13] )
  ( u_regfile wdata_in[14] ) ( u_regfile wdata_in[15] ) ( u_regfile wdata_in[16] )
  ( u_regfile wdata_in[17] ) ( u_regfile wdata_in[18] ) ( u_regfile wdata_in[19] )
  ( u_regfile wdata_in[20] ) ( u_regfile wdata_in[21] ) ( u_regfile wdata_in[22] )
  ( u_regfile wdata_in[23] ) ( u_regfile wdata_in[24] ) ( u_regfile wdata_in[25] )
  ( u_regfile wdata_in[26] ) ( u_regfile wdata_in[27] ) ( u_regfile wdata_in[28] )
  ( u_regfile wdata_in[29] ) ( u_regfile wdata_in[30] ) ( u_regfile wdata_in[31] )
  ( u_regfile wdata_in[32] ) ( u_regfile wdata_in[33] ) ( u_regfile wdata_in[34] )
  ( u_regfile wdata_in[35] ) ( u_regfile wdata_in[36] ) ( u_regfile wdata_in[37] )
  ( u_regfile wdata_in[38] ) ( u_regfile wdata_in[39] ) ( u_regfile wdata_in[40] )
  ( u_regfile wdata_in[41] ) ( u_regfile wdata_in[42] ) ( u_regfile wdata_in[43] )
  ( u_regfile wdata_in[44] ) ( u_regfile wdata_in[45] ) ( u_regfile wdata_in[46] )
  ( u_regfile wdata_in[47] ) ( u_regfile wdata_in[48] ) ( u_regfile wdata_in[49] )
  ( u_regfile wdata_in[50] ) ( u_regfile wdata_in[51] ) ( u_regfile wdata_in[52] )
  ( u_regfile wdata_in[53] ) ( u_regfile wdata_in[54] ) ( u_regfile wdata_in[55] )
  ( u_regfile wdata_in[56] ) ( u_regfile wdata_in[57] ) ( u_regfile wdata_in[58] )
  ( u_regfile wdata_in[59] ) ( u_regfile wdata_in[60] ) ( u_regfile wdata_in[61] )
  ( u_regfile wdata_in[62] ) ( u_regfile wdata_in[63] ) ( u_regfile wmask_in[0] )
  ( u_regfile wmask_in[1] ) ( u_regfile wmask_in[2] ) ( u_regfile wmask_in[3] )
  ( u_regfile wmask_in[4] ) ( u_regfile wmask_in[5] ) ( u_regfile wmask_in[6] )
  ( u_regfile wmask_in[7] ) ( u_regfile wmask_in[8] ) ( u_regfile wmask_in[9] )
  ( u_regfile wmask_in[10] ) ( u_regfile wmask_in[11] ) ( u_regfile wmask_in[12] )
  ( u_regfile wmask_in[13] ) ( u_regfile wmask_in[14] ) ( u_regfile wmask_in[15] )
  ( u_regfile wmask_in[16] ) ( u_regfile wmask_in[17] ) ( u_regfile wmask_in[18] )
  ( u_regfile wmask_in[19] ) ( u_regfile wmask_in[20] ) ( u_regfile wmask_in[21] )
  ( u_regfile wmask_in[22] ) ( u_regfile wmask_in[23] ) ( u_regfile wmask_in[24] )
  ( u_regfile wmask_in[25] ) ( u_regfile wmask_in[26] ) ( u_regfile wmask_in[27] )
  ( u_regfile wmask_in[28] ) ( u_regfile wmask_in[29] ) ( u_regfile wmask_in[30] )
  ( u_regfile wmask_in[31] ) ( u_regfile wmask_in[32] ) ( u_regfile wmask_in[33] )
  ( u_regfile wmask_in[34] ) ( u_regfile wmask_in[35] ) ( u_regfile wmask_in[36] )
  ( u_regfile wmask_in[37] ) ( u_regfile wmask_in[38] ) ( u_regfile wmask_in[39] )
  ( u_regfile wmask_in[40] ) ( u_regfile wmask_in[41] ) ( u_regfile wmask_in[42] )
  ( u_regfile wmask_in[43] ) ( u_regfile wmask_in[44] ) ( u_regfile wmask_in[45] )
  ( u_regfile wmask_in[46] ) ( u_regfile wmask_in[47] ) ( u_regfile wmask_in[48] )
  ( u_regfile wmask_in[49] ) ( u_regfile wmask_in[50] ) ( u_regfile wmask_in[51] )
  ( u_regfile wmask_in[52] ) ( u_regfile wmask_in[53] ) ( u_regfile wmask_in[54] )
  ( u_regfile wmask_in[55] ) ( u_regfile wmask_in[56] ) ( u_regfile wmask_in[57] )
  ( u_regfile wmask_in[58] ) ( u_regfile wmask_in[59] ) ( u_regfile wmask_in[60] )
  ( u_regfile wmask_in[61] ) ( u_regfile wmask_in[62] ) ( u_regfile wmask_in[63] ) ;
END NETS

END DESIGN
