# ============================================================================
# trs_tile_crowded.def : routed tile fragment at 75 % utilization
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trs_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 24 ;
    - flop_0_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - flop_0_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - flop_0_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - flop_1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - flop_1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - flop_1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
    - flop_2_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - flop_2_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - flop_2_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - flop_3_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
    - flop_3_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 810 ) FS ;
    - flop_3_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 810 ) FS ;
    - flop_4_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - flop_4_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - flop_4_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - flop_5_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1350 ) FS ;
    - flop_5_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - flop_5_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - flop_6_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1620 ) N ;
    - flop_6_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - flop_6_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1620 ) N ;
    - flop_7_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1890 ) FS ;
    - flop_7_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
    - flop_7_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1890 ) FS ;
END COMPONENTS
NETS 23 ;
    - link_0 ( flop_0_0 QN ) ( flop_0_1 D ) + ROUTED M2 ( 540 135 ) ( 1620 * ) ( * 135 ) ;
    - link_1 ( flop_0_1 QN ) ( flop_0_2 D ) + ROUTED M2 ( 1620 135 ) ( 2700 * ) ( * 135 ) ;
    - link_2 ( flop_0_2 QN ) ( flop_1_0 D ) + ROUTED M2 ( 2700 135 ) ( 540 * ) ( * 405 ) ;
    - link_3 ( flop_1_0 QN ) ( flop_1_1 D ) + ROUTED M2 ( 540 405 ) ( 1620 * ) ( * 405 ) ;
    - link_4 ( flop_1_1 QN ) ( flop_1_2 D ) + ROUTED M2 ( 1620 405 ) ( 2700 * ) ( * 405 ) ;
    - link_5 ( flop_1_2 QN ) ( flop_2_0 D ) + ROUTED M2 ( 2700 405 ) ( 540 * ) ( * 675 ) ;
    - link_6 ( flop_2_0 QN ) ( flop_2_1 D ) + ROUTED M2 ( 540 675 ) ( 1620 * ) ( * 675 ) ;
    - link_7 ( flop_2_1 QN ) ( flop_2_2 D ) + ROUTED M2 ( 1620 675 ) ( 2700 * ) ( * 675 ) ;
    - link_8 ( flop_2_2 QN ) ( flop_3_0 D ) + ROUTED M2 ( 2700 675 ) ( 540 * ) ( * 945 ) ;
    - link_9 ( flop_3_0 QN ) ( flop_3_1 D ) + ROUTED M2 ( 540 945 ) ( 1620 * ) ( * 945 ) ;
    - link_10 ( flop_3_1 QN ) ( flop_3_2 D ) + ROUTED M2 ( 1620 945 ) ( 2700 * ) ( * 945 ) ;
    - link_11 ( flop_3_2 QN ) ( flop_4_0 D ) + ROUTED M2 ( 2700 945 ) ( 540 * ) ( * 1215 ) ;
    - link_12 ( flop_4_0 QN ) ( flop_4_1 D ) + ROUTED M2 ( 540 1215 ) ( 1620 * ) ( * 1215 ) ;
    - link_13 ( flop_4_1 QN ) ( flop_4_2 D ) + ROUTED M2 ( 1620 1215 ) ( 2700 * ) ( * 1215 ) ;
    - link_14 ( flop_4_2 QN ) ( flop_5_0 D ) + ROUTED M2 ( 2700 1215 ) ( 540 * ) ( * 1485 ) ;
    - link_15 ( flop_5_0 QN ) ( flop_5_1 D ) + ROUTED M2 ( 540 1485 ) ( 1620 * ) ( * 1485 ) ;
    - link_16 ( flop_5_1 QN ) ( flop_5_2 D ) + ROUTED M2 ( 1620 1485 ) ( 2700 * ) ( * 1485 ) ;
    - link_17 ( flop_5_2 QN ) ( flop_6_0 D ) + ROUTED M2 ( 2700 1485 ) ( 540 * ) ( * 1755 ) ;
    - link_18 ( flop_6_0 QN ) ( flop_6_1 D ) + ROUTED M2 ( 540 1755 ) ( 1620 * ) ( * 1755 ) ;
    - link_19 ( flop_6_1 QN ) ( flop_6_2 D ) + ROUTED M2 ( 1620 1755 ) ( 2700 * ) ( * 1755 ) ;
    - link_20 ( flop_6_2 QN ) ( flop_7_0 D ) + ROUTED M2 ( 2700 1755 ) ( 540 * ) ( * 2025 ) ;
    - link_21 ( flop_7_0 QN ) ( flop_7_1 D ) + ROUTED M2 ( 540 2025 ) ( 1620 * ) ( * 2025 ) ;
    - link_22 ( flop_7_1 QN ) ( flop_7_2 D ) + ROUTED M2 ( 1620 2025 ) ( 2700 * ) ( * 2025 ) ;
END NETS
END DESIGN
