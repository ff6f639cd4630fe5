# ----------------------------------------------------------------------------
# area_case_dense.def : 17 inverters on 96 sites
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN area_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5184 270 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 96 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
  - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
  - cell_0 INVx1_ASAP7_75t_R + PLACED ( 54 0 ) N ;
  - cell_1 INVx1_ASAP7_75t_R + PLACED ( 216 0 ) N ;
  - cell_2 INVx1_ASAP7_75t_L + PLACED ( 378 0 ) N ;
  - cell_3 INVx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
  - cell_4 INVx1_ASAP7_75t_SL + PLACED ( 702 0 ) N ;
  - cell_5 INVx1_ASAP7_75t_R + PLACED ( 864 0 ) N ;
  - cell_6 INVx1_ASAP7_75t_R + PLACED ( 1026 0 ) N ;
  - cell_7 INVx1_ASAP7_75t_L + PLACED ( 1188 0 ) N ;
  - cell_8 INVx1_ASAP7_75t_R + PLACED ( 1350 0 ) N ;
  - cell_9 INVx1_ASAP7_75t_SL + PLACED ( 1512 0 ) N ;
  - cell_10 INVx1_ASAP7_75t_R + PLACED ( 1674 0 ) N ;
  - cell_11 INVx1_ASAP7_75t_L + PLACED ( 1836 0 ) N ;
  - cell_12 INVx1_ASAP7_75t_R + PLACED ( 1998 0 ) N ;
  - cell_13 INVx1_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
  - cell_14 INVx1_ASAP7_75t_R + PLACED ( 2322 0 ) N ;
  - cell_15 INVx1_ASAP7_75t_R + PLACED ( 2484 0 ) N ;
  - cell_16 INVx1_ASAP7_75t_R + PLACED ( 2646 0 ) N ;
END COMPONENTS
END DESIGN
