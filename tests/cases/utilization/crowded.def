# Forty rows of a 12 um core, each 86% filled with clock gates (77% in all)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 14148 14310 ) ;
ROW row_0 asap7sc7p5t 1080 1080 N DO 222 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 1080 1350 FS DO 222 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 1080 1620 N DO 222 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 1080 1890 FS DO 222 BY 1 STEP 54 0 ;
ROW row_4 asap7sc7p5t 1080 2160 N DO 222 BY 1 STEP 54 0 ;
ROW row_5 asap7sc7p5t 1080 2430 FS DO 222 BY 1 STEP 54 0 ;
ROW row_6 asap7sc7p5t 1080 2700 N DO 222 BY 1 STEP 54 0 ;
ROW row_7 asap7sc7p5t 1080 2970 FS DO 222 BY 1 STEP 54 0 ;
ROW row_8 asap7sc7p5t 1080 3240 N DO 222 BY 1 STEP 54 0 ;
ROW row_9 asap7sc7p5t 1080 3510 FS DO 222 BY 1 STEP 54 0 ;
ROW row_10 asap7sc7p5t 1080 3780 N DO 222 BY 1 STEP 54 0 ;
ROW row_11 asap7sc7p5t 1080 4050 FS DO 222 BY 1 STEP 54 0 ;
ROW row_12 asap7sc7p5t 1080 4320 N DO 222 BY 1 STEP 54 0 ;
ROW row_13 asap7sc7p5t 1080 4590 FS DO 222 BY 1 STEP 54 0 ;
ROW row_14 asap7sc7p5t 1080 4860 N DO 222 BY 1 STEP 54 0 ;
ROW row_15 asap7sc7p5t 1080 5130 FS DO 222 BY 1 STEP 54 0 ;
ROW row_16 asap7sc7p5t 1080 5400 N DO 222 BY 1 STEP 54 0 ;
ROW row_17 asap7sc7p5t 1080 5670 FS DO 222 BY 1 STEP 54 0 ;
ROW row_18 asap7sc7p5t 1080 5940 N DO 222 BY 1 STEP 54 0 ;
ROW row_19 asap7sc7p5t 1080 6210 FS DO 222 BY 1 STEP 54 0 ;
ROW row_20 asap7sc7p5t 1080 6480 N DO 222 BY 1 STEP 54 0 ;
ROW row_21 asap7sc7p5t 1080 6750 FS DO 222 BY 1 STEP 54 0 ;
ROW row_22 asap7sc7p5t 1080 7020 N DO 222 BY 1 STEP 54 0 ;
ROW row_23 asap7sc7p5t 1080 7290 FS DO 222 BY 1 STEP 54 0 ;
ROW row_24 asap7sc7p5t 1080 7560 N DO 222 BY 1 STEP 54 0 ;
ROW row_25 asap7sc7p5t 1080 7830 FS DO 222 BY 1 STEP 54 0 ;
ROW row_26 asap7sc7p5t 1080 8100 N DO 222 BY 1 STEP 54 0 ;
ROW row_27 asap7sc7p5t 1080 8370 FS DO 222 BY 1 STEP 54 0 ;
ROW row_28 asap7sc7p5t 1080 8640 N DO 222 BY 1 STEP 54 0 ;
ROW row_29 asap7sc7p5t 1080 8910 FS DO 222 BY 1 STEP 54 0 ;
ROW row_30 asap7sc7p5t 1080 9180 N DO 222 BY 1 STEP 54 0 ;
ROW row_31 asap7sc7p5t 1080 9450 FS DO 222 BY 1 STEP 54 0 ;
ROW row_32 asap7sc7p5t 1080 9720 N DO 222 BY 1 STEP 54 0 ;
ROW row_33 asap7sc7p5t 1080 9990 FS DO 222 BY 1 STEP 54 0 ;
ROW row_34 asap7sc7p5t 1080 10260 N DO 222 BY 1 STEP 54 0 ;
ROW row_35 asap7sc7p5t 1080 10530 FS DO 222 BY 1 STEP 54 0 ;
ROW row_36 asap7sc7p5t 1080 10800 N DO 222 BY 1 STEP 54 0 ;
ROW row_37 asap7sc7p5t 1080 11070 FS DO 222 BY 1 STEP 54 0 ;
ROW row_38 asap7sc7p5t 1080 11340 N DO 222 BY 1 STEP 54 0 ;
ROW row_39 asap7sc7p5t 1080 11610 FS DO 222 BY 1 STEP 54 0 ;
ROW row_40 asap7sc7p5t 1080 11880 N DO 222 BY 1 STEP 54 0 ;
ROW row_41 asap7sc7p5t 1080 12150 FS DO 222 BY 1 STEP 54 0 ;
ROW row_42 asap7sc7p5t 1080 12420 N DO 222 BY 1 STEP 54 0 ;
ROW row_43 asap7sc7p5t 1080 12690 FS DO 222 BY 1 STEP 54 0 ;
ROW row_44 asap7sc7p5t 1080 12960 N DO 222 BY 1 STEP 54 0 ;
COMPONENTS 160 ;
    - gate_0_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - gate_0_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 1080 ) N ;
    - gate_0_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 1080 ) N ;
    - gate_0_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 1080 ) N ;
    - gate_1_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - gate_1_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 1350 ) FS ;
    - gate_1_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 1350 ) FS ;
    - gate_1_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 1350 ) FS ;
    - gate_2_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - gate_2_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 1620 ) N ;
    - gate_2_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 1620 ) N ;
    - gate_2_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 1620 ) N ;
    - gate_3_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
    - gate_3_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 1890 ) FS ;
    - gate_3_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 1890 ) FS ;
    - gate_3_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 1890 ) FS ;
    - gate_4_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - gate_4_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 2160 ) N ;
    - gate_4_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 2160 ) N ;
    - gate_4_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 2160 ) N ;
    - gate_5_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 2430 ) FS ;
    - gate_5_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 2430 ) FS ;
    - gate_5_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 2430 ) FS ;
    - gate_5_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 2430 ) FS ;
    - gate_6_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 2700 ) N ;
    - gate_6_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 2700 ) N ;
    - gate_6_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 2700 ) N ;
    - gate_6_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 2700 ) N ;
    - gate_7_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 2970 ) FS ;
    - gate_7_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 2970 ) FS ;
    - gate_7_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 2970 ) FS ;
    - gate_7_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 2970 ) FS ;
    - gate_8_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
    - gate_8_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 3240 ) N ;
    - gate_8_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 3240 ) N ;
    - gate_8_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 3240 ) N ;
    - gate_9_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 3510 ) FS ;
    - gate_9_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 3510 ) FS ;
    - gate_9_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 3510 ) FS ;
    - gate_9_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 3510 ) FS ;
    - gate_10_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 3780 ) N ;
    - gate_10_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 3780 ) N ;
    - gate_10_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 3780 ) N ;
    - gate_10_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 3780 ) N ;
    - gate_11_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 4050 ) FS ;
    - gate_11_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 4050 ) FS ;
    - gate_11_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 4050 ) FS ;
    - gate_11_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 4050 ) FS ;
    - gate_12_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 4320 ) N ;
    - gate_12_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 4320 ) N ;
    - gate_12_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 4320 ) N ;
    - gate_12_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 4320 ) N ;
    - gate_13_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 4590 ) FS ;
    - gate_13_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 4590 ) FS ;
    - gate_13_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 4590 ) FS ;
    - gate_13_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 4590 ) FS ;
    - gate_14_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 4860 ) N ;
    - gate_14_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 4860 ) N ;
    - gate_14_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 4860 ) N ;
    - gate_14_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 4860 ) N ;
    - gate_15_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 5130 ) FS ;
    - gate_15_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 5130 ) FS ;
    - gate_15_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 5130 ) FS ;
    - gate_15_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 5130 ) FS ;
    - gate_16_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 5400 ) N ;
    - gate_16_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 5400 ) N ;
    - gate_16_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 5400 ) N ;
    - gate_16_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 5400 ) N ;
    - gate_17_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 5670 ) FS ;
    - gate_17_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 5670 ) FS ;
    - gate_17_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 5670 ) FS ;
    - gate_17_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 5670 ) FS ;
    - gate_18_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 5940 ) N ;
    - gate_18_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 5940 ) N ;
    - gate_18_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 5940 ) N ;
    - gate_18_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 5940 ) N ;
    - gate_19_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 6210 ) FS ;
    - gate_19_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 6210 ) FS ;
    - gate_19_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 6210 ) FS ;
    - gate_19_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 6210 ) FS ;
    - gate_20_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 6480 ) N ;
    - gate_20_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 6480 ) N ;
    - gate_20_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 6480 ) N ;
    - gate_20_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 6480 ) N ;
    - gate_21_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 6750 ) FS ;
    - gate_21_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 6750 ) FS ;
    - gate_21_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 6750 ) FS ;
    - gate_21_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 6750 ) FS ;
    - gate_22_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 7020 ) N ;
    - gate_22_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 7020 ) N ;
    - gate_22_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 7020 ) N ;
    - gate_22_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 7020 ) N ;
    - gate_23_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 7290 ) FS ;
    - gate_23_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 7290 ) FS ;
    - gate_23_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 7290 ) FS ;
    - gate_23_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 7290 ) FS ;
    - gate_24_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 7560 ) N ;
    - gate_24_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 7560 ) N ;
    - gate_24_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 7560 ) N ;
    - gate_24_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 7560 ) N ;
    - gate_25_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 7830 ) FS ;
    - gate_25_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 7830 ) FS ;
    - gate_25_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 7830 ) FS ;
    - gate_25_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 7830 ) FS ;
    - gate_26_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 8100 ) N ;
    - gate_26_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 8100 ) N ;
    - gate_26_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 8100 ) N ;
    - gate_26_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 8100 ) N ;
    - gate_27_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 8370 ) FS ;
    - gate_27_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 8370 ) FS ;
    - gate_27_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 8370 ) FS ;
    - gate_27_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 8370 ) FS ;
    - gate_28_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 8640 ) N ;
    - gate_28_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 8640 ) N ;
    - gate_28_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 8640 ) N ;
    - gate_28_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 8640 ) N ;
    - gate_29_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 8910 ) FS ;
    - gate_29_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 8910 ) FS ;
    - gate_29_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 8910 ) FS ;
    - gate_29_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 8910 ) FS ;
    - gate_30_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 9180 ) N ;
    - gate_30_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 9180 ) N ;
    - gate_30_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 9180 ) N ;
    - gate_30_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 9180 ) N ;
    - gate_31_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 9450 ) FS ;
    - gate_31_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 9450 ) FS ;
    - gate_31_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 9450 ) FS ;
    - gate_31_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 9450 ) FS ;
    - gate_32_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 9720 ) N ;
    - gate_32_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 9720 ) N ;
    - gate_32_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 9720 ) N ;
    - gate_32_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 9720 ) N ;
    - gate_33_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 9990 ) FS ;
    - gate_33_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 9990 ) FS ;
    - gate_33_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 9990 ) FS ;
    - gate_33_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 9990 ) FS ;
    - gate_34_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 10260 ) N ;
    - gate_34_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 10260 ) N ;
    - gate_34_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 10260 ) N ;
    - gate_34_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 10260 ) N ;
    - gate_35_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 10530 ) FS ;
    - gate_35_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 10530 ) FS ;
    - gate_35_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 10530 ) FS ;
    - gate_35_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 10530 ) FS ;
    - gate_36_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 10800 ) N ;
    - gate_36_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 10800 ) N ;
    - gate_36_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 10800 ) N ;
    - gate_36_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 10800 ) N ;
    - gate_37_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 11070 ) FS ;
    - gate_37_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 11070 ) FS ;
    - gate_37_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 11070 ) FS ;
    - gate_37_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 11070 ) FS ;
    - gate_38_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 11340 ) N ;
    - gate_38_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 11340 ) N ;
    - gate_38_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 11340 ) N ;
    - gate_38_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 11340 ) N ;
    - gate_39_0 ICGx8DC_ASAP7_75t_R + PLACED ( 1080 11610 ) FS ;
    - gate_39_1 ICGx8DC_ASAP7_75t_R + PLACED ( 3672 11610 ) FS ;
    - gate_39_2 ICGx8DC_ASAP7_75t_R + PLACED ( 6264 11610 ) FS ;
    - gate_39_3 ICGx8DC_ASAP7_75t_R + PLACED ( 8856 11610 ) FS ;
END COMPONENTS
END DESIGN
