# ---------------------------------------------------------------------------
# square_outline.def    Square outline at the planned utilization
# ---------------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN square_outline ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 120 BY 1 STEP 54 0 ;
COMPONENTS 77 ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 6480 7290 ) FS ;
- flop_0_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
- flop_0_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 2160 ) N ;
- flop_0_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
- flop_0_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 2160 ) N ;
- flop_1_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 2430 ) FS ;
- flop_1_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 2430 ) FS ;
- flop_1_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 2430 ) FS ;
- flop_1_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 2430 ) FS ;
- flop_2_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 2700 ) N ;
- flop_2_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 2700 ) N ;
- flop_2_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 2700 ) N ;
- flop_2_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 2700 ) N ;
- flop_3_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 2970 ) FS ;
- flop_3_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 2970 ) FS ;
- flop_3_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 2970 ) FS ;
- flop_3_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 2970 ) FS ;
- flop_4_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 3240 ) N ;
- flop_4_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 3240 ) N ;
- flop_4_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 3240 ) N ;
- flop_4_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 3240 ) N ;
- flop_5_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 3510 ) FS ;
- flop_5_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 3510 ) FS ;
- flop_5_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 3510 ) FS ;
- flop_5_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 3510 ) FS ;
- flop_6_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 3780 ) N ;
- flop_6_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 3780 ) N ;
- flop_6_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 3780 ) N ;
- flop_6_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 3780 ) N ;
- flop_7_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 4050 ) FS ;
- flop_7_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 4050 ) FS ;
- flop_7_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 4050 ) FS ;
- flop_7_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 4050 ) FS ;
- flop_8_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 4320 ) N ;
- flop_8_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 4320 ) N ;
- flop_8_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 4320 ) N ;
- flop_8_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 4320 ) N ;
- flop_9_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 4590 ) FS ;
- flop_9_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 4590 ) FS ;
- flop_9_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 4590 ) FS ;
- flop_9_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 4590 ) FS ;
- flop_10_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 4860 ) N ;
- flop_10_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 4860 ) N ;
- flop_10_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 4860 ) N ;
- flop_10_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 4860 ) N ;
- flop_11_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 5130 ) FS ;
- flop_11_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 5130 ) FS ;
- flop_11_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 5130 ) FS ;
- flop_11_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 5130 ) FS ;
- flop_12_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 5400 ) N ;
- flop_12_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 5400 ) N ;
- flop_12_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 5400 ) N ;
- flop_12_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 5400 ) N ;
- flop_13_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 5670 ) FS ;
- flop_13_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 5670 ) FS ;
- flop_13_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 5670 ) FS ;
- flop_13_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 5670 ) FS ;
- flop_14_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 5940 ) N ;
- flop_14_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 5940 ) N ;
- flop_14_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 5940 ) N ;
- flop_14_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 5940 ) N ;
- flop_15_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 6210 ) FS ;
- flop_15_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 6210 ) FS ;
- flop_15_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 6210 ) FS ;
- flop_15_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 6210 ) FS ;
- flop_16_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 6480 ) N ;
- flop_16_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 6480 ) N ;
- flop_16_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 6480 ) N ;
- flop_16_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 6480 ) N ;
- flop_17_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 6750 ) FS ;
- flop_17_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 6750 ) FS ;
- flop_17_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 6750 ) FS ;
- flop_17_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 6750 ) FS ;
- flop_18_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 7020 ) N ;
- flop_18_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 7020 ) N ;
- flop_18_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 7020 ) N ;
- flop_18_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 7020 ) N ;
END COMPONENTS

END DESIGN
