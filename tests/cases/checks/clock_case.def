# ----------------------------------------------------------------------------
# clock_case.def : a buffered, gated clock with a heavy leaf net
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5184 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 96 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 96 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
  - cb0 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
  - cg0 ICGx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
  - f0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
  - f1 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 270 ) N ;
  - f2 DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 270 ) N ;
END COMPONENTS
PINS 5 ;
  - clk_cu + NET clk_cu + DIRECTION INPUT + USE CLOCK ;
  - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
  - enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
  - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL ;
  - q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 9 ;
  - clk_cu ( PIN clk_cu ) ( cb0 A ) + USE CLOCK ;
  - clk_a ( cb0 Y ) ( cg0 CLK ) ( f0 CLK ) + USE CLOCK ;
  - gclk ( cg0 GCLK ) ( f1 CLK ) ( f2 CLK ) + USE CLOCK ;
  - scan_en ( PIN scan_en ) ( cg0 SE ) ;
  - enable ( PIN enable ) ( cg0 ENA ) ;
  - d_in ( PIN d_in ) ( f0 D ) ;
  - q0 ( f0 QN ) ( f1 D ) ;
  - q1 ( f1 QN ) ( f2 D ) ;
  - q_out ( f2 QN ) ( PIN q_out ) ;
END NETS
END DESIGN
