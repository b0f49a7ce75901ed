VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 8640 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 200 BY 1 STEP 54 0 ;
TRACKS X 116 DO 161 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 107 STEP 80 LAYER Pad ;
TRACKS X 116 DO 161 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 107 STEP 80 LAYER M9 ;
TRACKS X 116 DO 161 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 107 STEP 80 LAYER M8 ;
TRACKS X 16 DO 203 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 135 STEP 64 LAYER M7 ;
TRACKS X 60 DO 269 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 135 STEP 64 LAYER M6 ;
TRACKS X 12 DO 270 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 180 STEP 48 LAYER M5 ;
TRACKS X 45 DO 359 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 180 STEP 48 LAYER M4 ;
TRACKS X 9 DO 360 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 240 STEP 36 LAYER M3 ;
TRACKS X 9 DO 360 STEP 36 LAYER M2 ;
TRACKS X 9 DO 360 STEP 36 LAYER M2 ;
TRACKS X 9 DO 360 STEP 36 LAYER M2 ;
TRACKS X 9 DO 360 STEP 36 LAYER M2 ;
TRACKS X 9 DO 360 STEP 36 LAYER M2 ;
TRACKS X 9 DO 360 STEP 36 LAYER M2 ;
TRACKS X 9 DO 360 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 32 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 32 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 32 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 32 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 32 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 32 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 31 STEP 270 LAYER M2 ;
TRACKS X 9 DO 360 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 240 STEP 36 LAYER M1 ;
VIAS 5 ;
    - via1_2_10800_18_1_300_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 300  ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
    - VIA34_1_2_58_52 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( 17 -12 ) ( 35 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 5 ;
    - r1 DFFHQNx1_ASAP7_75t_R + PLACED ( 5670 1620 ) N ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 6264 1890 ) FS ;
    - u2 INVx1_ASAP7_75t_R + PLACED ( 6156 1350 ) FS ;
    - u3 INVx1_ASAP7_75t_R + PLACED ( 6048 1890 ) FS ;
    - u4 INVx1_ASAP7_75t_R + PLACED ( 2160 4050 ) FS ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -5400 -144 ) ( 5400 144 )
        + LAYER M6 ( -5400 -5544 ) ( 5400 -5256 )
        + FIXED ( 6480 7377 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -5400 -144 ) ( 5400 144 )
        + LAYER M6 ( -5400 -5544 ) ( 5400 -5256 )
        + FIXED ( 6480 6993 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6348 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6540 42 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6444 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 7377 ) ( 11880 7377 )
      NEW M6 288 + SHAPE STRIPE ( 1080 1977 ) ( 11880 1977 )
      NEW M5 120 + SHAPE STRIPE ( 6972 1327 ) ( 6972 7521 )
      NEW M5 120 + SHAPE STRIPE ( 1572 1327 ) ( 1572 7521 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 7290 ) ( 11880 7290 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 6750 ) ( 11880 6750 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 6210 ) ( 11880 6210 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 5670 ) ( 11880 5670 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 5130 ) ( 11880 5130 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 4590 ) ( 11880 4590 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 4050 ) ( 4000 4050 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 4400 4050 ) ( 11880 4050 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 3510 ) ( 11880 3510 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 2970 ) ( 11880 2970 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 2430 ) ( 11880 2430 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1890 ) ( 11880 1890 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 11880 1350 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 7290 ) ( 11880 7290 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 6750 ) ( 11880 6750 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 6210 ) ( 11880 6210 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 5670 ) ( 11880 5670 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 5130 ) ( 11880 5130 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 4590 ) ( 11880 4590 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 4050 ) ( 4000 4050 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 4400 4050 ) ( 11880 4050 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 3510 ) ( 11880 3510 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2970 ) ( 11880 2970 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2430 ) ( 11880 2430 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1890 ) ( 11880 1890 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 11880 1350 )
      NEW M5 0 + SHAPE STRIPE ( 6972 7377 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 6972 1977 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 1572 7377 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 1572 1977 ) via5_6_120_288_1_2_58_322
      NEW M4 0 + SHAPE STRIPE ( 6972 7290 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6927 7290 ) ( 7017 7290 )
      NEW M3 0 + SHAPE STRIPE ( 6972 7290 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6972 7290 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6972 6750 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6927 6750 ) ( 7017 6750 )
      NEW M3 0 + SHAPE STRIPE ( 6972 6750 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6972 6750 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6972 6210 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6927 6210 ) ( 7017 6210 )
      NEW M3 0 + SHAPE STRIPE ( 6972 6210 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6972 6210 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6972 5670 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6927 5670 ) ( 7017 5670 )
      NEW M3 0 + SHAPE STRIPE ( 6972 5670 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6972 5670 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6972 5130 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6927 5130 ) ( 7017 5130 )
      NEW M3 0 + SHAPE STRIPE ( 6972 5130 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6972 5130 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6972 4590 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6927 4590 ) ( 7017 4590 )
      NEW M3 0 + SHAPE STRIPE ( 6972 4590 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6972 4590 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6972 4050 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6927 4050 ) ( 7017 4050 )
      NEW M3 0 + SHAPE STRIPE ( 6972 4050 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6972 4050 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6972 3510 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6927 3510 ) ( 7017 3510 )
      NEW M3 0 + SHAPE STRIPE ( 6972 3510 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6972 3510 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6972 2970 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6927 2970 ) ( 7017 2970 )
      NEW M3 0 + SHAPE STRIPE ( 6972 2970 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6972 2970 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6972 2430 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6927 2430 ) ( 7017 2430 )
      NEW M3 0 + SHAPE STRIPE ( 6972 2430 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6972 2430 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6972 1890 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6927 1890 ) ( 7017 1890 )
      NEW M3 0 + SHAPE STRIPE ( 6972 1890 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6972 1890 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6972 1350 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6927 1350 ) ( 7017 1350 )
      NEW M3 0 + SHAPE STRIPE ( 6972 1350 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6972 1350 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 7290 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 7290 ) ( 1617 7290 )
      NEW M3 0 + SHAPE STRIPE ( 1572 7290 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 7290 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 6750 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 6750 ) ( 1617 6750 )
      NEW M3 0 + SHAPE STRIPE ( 1572 6750 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 6750 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 6210 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 6210 ) ( 1617 6210 )
      NEW M3 0 + SHAPE STRIPE ( 1572 6210 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 6210 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 5670 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 5670 ) ( 1617 5670 )
      NEW M3 0 + SHAPE STRIPE ( 1572 5670 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 5670 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 5130 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 5130 ) ( 1617 5130 )
      NEW M3 0 + SHAPE STRIPE ( 1572 5130 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 5130 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 4590 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 4590 ) ( 1617 4590 )
      NEW M3 0 + SHAPE STRIPE ( 1572 4590 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 4590 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 3510 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 3510 ) ( 1617 3510 )
      NEW M3 0 + SHAPE STRIPE ( 1572 3510 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 3510 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 2970 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 2970 ) ( 1617 2970 )
      NEW M3 0 + SHAPE STRIPE ( 1572 2970 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 2970 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 2430 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 2430 ) ( 1617 2430 )
      NEW M3 0 + SHAPE STRIPE ( 1572 2430 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 2430 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 1890 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 1890 ) ( 1617 1890 )
      NEW M3 0 + SHAPE STRIPE ( 1572 1890 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 1890 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 1350 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 1350 ) ( 1617 1350 )
      NEW M3 0 + SHAPE STRIPE ( 1572 1350 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 1350 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 7290 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 6750 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 6210 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 5670 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 5130 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 4590 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 3510 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 2970 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 2430 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 1890 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 1350 ) via1_2_10800_18_1_300_36_36 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 6993 ) ( 11880 6993 )
      NEW M6 288 + SHAPE STRIPE ( 1080 1593 ) ( 11880 1593 )
      NEW M5 120 + SHAPE STRIPE ( 6780 1057 ) ( 6780 7583 )
      NEW M5 120 + SHAPE STRIPE ( 1380 1057 ) ( 1380 7583 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 7560 ) ( 11880 7560 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 7020 ) ( 11880 7020 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 6480 ) ( 11880 6480 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 5940 ) ( 11880 5940 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 5400 ) ( 11880 5400 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 4860 ) ( 11880 4860 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 4320 ) ( 11880 4320 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 3780 ) ( 11880 3780 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 3240 ) ( 11880 3240 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 2700 ) ( 11880 2700 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 2160 ) ( 11880 2160 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 11880 1620 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 11880 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 7560 ) ( 11880 7560 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 7020 ) ( 11880 7020 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 6480 ) ( 11880 6480 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 5940 ) ( 11880 5940 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 5400 ) ( 11880 5400 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 4860 ) ( 11880 4860 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 4320 ) ( 11880 4320 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 3780 ) ( 11880 3780 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 3240 ) ( 11880 3240 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2700 ) ( 11880 2700 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2160 ) ( 11880 2160 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 11880 1620 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 11880 1080 )
      NEW M5 0 + SHAPE STRIPE ( 6780 6993 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 6780 1593 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 1380 6993 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 1380 1593 ) via5_6_120_288_1_2_58_322
      NEW M4 0 + SHAPE STRIPE ( 6780 7560 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6735 7560 ) ( 6825 7560 )
      NEW M3 0 + SHAPE STRIPE ( 6780 7560 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6780 7560 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6780 7020 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6735 7020 ) ( 6825 7020 )
      NEW M3 0 + SHAPE STRIPE ( 6780 7020 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6780 7020 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6780 6480 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6735 6480 ) ( 6825 6480 )
      NEW M3 0 + SHAPE STRIPE ( 6780 6480 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6780 6480 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6780 5940 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6735 5940 ) ( 6825 5940 )
      NEW M3 0 + SHAPE STRIPE ( 6780 5940 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6780 5940 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6780 5400 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6735 5400 ) ( 6825 5400 )
      NEW M3 0 + SHAPE STRIPE ( 6780 5400 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6780 5400 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6780 4860 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6735 4860 ) ( 6825 4860 )
      NEW M3 0 + SHAPE STRIPE ( 6780 4860 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6780 4860 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6780 4320 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6735 4320 ) ( 6825 4320 )
      NEW M3 0 + SHAPE STRIPE ( 6780 4320 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6780 4320 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6780 3780 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6735 3780 ) ( 6825 3780 )
      NEW M3 0 + SHAPE STRIPE ( 6780 3780 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6780 3780 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6780 3240 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6735 3240 ) ( 6825 3240 )
      NEW M3 0 + SHAPE STRIPE ( 6780 3240 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6780 3240 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6780 2700 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6735 2700 ) ( 6825 2700 )
      NEW M3 0 + SHAPE STRIPE ( 6780 2700 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6780 2700 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6780 2160 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6735 2160 ) ( 6825 2160 )
      NEW M3 0 + SHAPE STRIPE ( 6780 2160 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6780 2160 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6780 1620 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6735 1620 ) ( 6825 1620 )
      NEW M3 0 + SHAPE STRIPE ( 6780 1620 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6780 1620 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6780 1080 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 6735 1080 ) ( 6825 1080 )
      NEW M3 0 + SHAPE STRIPE ( 6780 1080 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6780 1080 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 7560 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 7560 ) ( 1425 7560 )
      NEW M3 0 + SHAPE STRIPE ( 1380 7560 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 7560 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 7020 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 7020 ) ( 1425 7020 )
      NEW M3 0 + SHAPE STRIPE ( 1380 7020 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 7020 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 6480 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 6480 ) ( 1425 6480 )
      NEW M3 0 + SHAPE STRIPE ( 1380 6480 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 6480 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 5940 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 5940 ) ( 1425 5940 )
      NEW M3 0 + SHAPE STRIPE ( 1380 5940 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 5940 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 5400 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 5400 ) ( 1425 5400 )
      NEW M3 0 + SHAPE STRIPE ( 1380 5400 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 5400 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 4860 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 4860 ) ( 1425 4860 )
      NEW M3 0 + SHAPE STRIPE ( 1380 4860 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 4860 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 4320 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 4320 ) ( 1425 4320 )
      NEW M3 0 + SHAPE STRIPE ( 1380 4320 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 4320 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 3780 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 3780 ) ( 1425 3780 )
      NEW M3 0 + SHAPE STRIPE ( 1380 3780 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 3780 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 3240 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 3240 ) ( 1425 3240 )
      NEW M3 0 + SHAPE STRIPE ( 1380 3240 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 3240 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 2700 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 2700 ) ( 1425 2700 )
      NEW M3 0 + SHAPE STRIPE ( 1380 2700 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 2700 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 2160 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 2160 ) ( 1425 2160 )
      NEW M3 0 + SHAPE STRIPE ( 1380 2160 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 2160 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 1620 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 1620 ) ( 1425 1620 )
      NEW M3 0 + SHAPE STRIPE ( 1380 1620 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 1620 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 1080 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 1080 ) ( 1425 1080 )
      NEW M3 0 + SHAPE STRIPE ( 1380 1080 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 1080 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 7560 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 7020 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 6480 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 5940 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 5400 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 4860 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 4320 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 3780 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 3240 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 2700 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 2160 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 1620 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 1080 ) via1_2_10800_18_1_300_36_36 ;
END SPECIALNETS
NETS 7 ;
    - a ( PIN a ) ( u1 A ) + USE SIGNAL ;
    - clk ( PIN clk ) ( r1 CLK ) + USE SIGNAL ;
    - n1 ( u2 A ) ( u1 Y ) + USE SIGNAL ;
    - n2 ( u3 A ) ( u2 Y ) + USE SIGNAL ;
    - n3 ( u3 Y ) ( r1 D ) + USE SIGNAL ;
    - q ( u4 A ) ( r1 QN ) + USE SIGNAL ;
    - y ( PIN y ) ( u4 Y ) + USE SIGNAL ;
END NETS
END DESIGN
