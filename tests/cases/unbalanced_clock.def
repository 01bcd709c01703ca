# unbalanced_clock.def: eight flops on clk, four of them behind six buffers, in a core 9% used; written by OpenROAD's write_def from a hand-written netlist placed by hand
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN unbalanced_clock ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 43200 34560 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2160 17820 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2160 18090 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2160 18360 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2160 18630 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2160 18900 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2160 19170 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2160 19440 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2160 19710 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2160 19980 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2160 20250 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2160 20520 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2160 20790 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2160 21060 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2160 21330 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 2160 21600 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 2160 21870 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 2160 22140 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 2160 22410 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 2160 22680 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 2160 22950 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 2160 23220 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 2160 23490 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 2160 23760 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 2160 24030 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 2160 24300 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 2160 24570 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 2160 24840 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 2160 25110 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 2160 25380 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 2160 25650 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 2160 25920 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 2160 26190 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 2160 26460 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 2160 26730 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 2160 27000 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 2160 27270 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 2160 27540 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 2160 27810 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 2160 28080 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 2160 28350 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 2160 28620 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 2160 28890 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 2160 29160 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 2160 29430 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 2160 29700 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 2160 29970 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 2160 30240 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 2160 30510 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 2160 30780 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 2160 31050 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 2160 31320 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 2160 31590 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 2160 31860 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 2160 32130 FS DO 720 BY 1 STEP 54 0 ;
TRACKS X 116 DO 539 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 431 STEP 80 LAYER Pad ;
TRACKS X 116 DO 539 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 431 STEP 80 LAYER M9 ;
TRACKS X 116 DO 539 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 431 STEP 80 LAYER M8 ;
TRACKS X 16 DO 675 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 540 STEP 64 LAYER M7 ;
TRACKS X 60 DO 899 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 540 STEP 64 LAYER M6 ;
TRACKS X 12 DO 900 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 720 STEP 48 LAYER M5 ;
TRACKS X 45 DO 1199 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 720 STEP 48 LAYER M4 ;
TRACKS X 9 DO 1200 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 960 STEP 36 LAYER M3 ;
TRACKS X 9 DO 1200 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1200 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1200 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1200 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1200 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1200 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1200 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 128 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 128 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 128 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 128 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 128 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 128 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 127 STEP 270 LAYER M2 ;
TRACKS X 9 DO 1200 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 960 STEP 36 LAYER M1 ;
COMPONENTS 17 ;
    - early0 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 12960 ) N ;
    - early1 DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 12960 ) N ;
    - early2 DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 12960 ) N ;
    - early3 DFFHQNx1_ASAP7_75t_L + PLACED ( 10800 12960 ) N ;
    - fabric0 DFFHQNx1_ASAP7_75t_L + PLACED ( 21600 12960 ) N ;
    - fabric1 DFFHQNx1_ASAP7_75t_L + PLACED ( 23760 12960 ) N ;
    - late1 BUFx2_ASAP7_75t_L + PLACED ( 4320 4320 ) N ;
    - late2 BUFx2_ASAP7_75t_L + PLACED ( 7560 4320 ) N ;
    - late3 BUFx2_ASAP7_75t_L + PLACED ( 10800 4320 ) N ;
    - late4 BUFx2_ASAP7_75t_L + PLACED ( 14040 4320 ) N ;
    - late5 BUFx2_ASAP7_75t_L + PLACED ( 17280 4320 ) N ;
    - late6 BUFx2_ASAP7_75t_L + PLACED ( 20520 4320 ) N ;
    - late_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 12960 12960 ) N ;
    - late_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 15120 12960 ) N ;
    - late_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 17280 12960 ) N ;
    - late_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 19440 12960 ) N ;
    - store fakeregfile_32x46 + FIXED ( 29160 8640 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 2000 17280 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 2000 20160 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 2000 18720 ) N ;
    - hq + NET hq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 41200 18720 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 41200 17280 ) N ;
END PINS
NETS 19 ;
    - c1 ( late2 A ) ( late1 Y ) + USE SIGNAL ;
    - c2 ( late3 A ) ( late2 Y ) + USE SIGNAL ;
    - c3 ( late4 A ) ( late3 Y ) + USE SIGNAL ;
    - c4 ( late5 A ) ( late4 Y ) + USE SIGNAL ;
    - c5 ( late6 A ) ( late5 Y ) + USE SIGNAL ;
    - c6 ( late_3 CLK ) ( late_2 CLK ) ( late_1 CLK ) ( late_0 CLK ) ( late6 Y ) + USE SIGNAL ;
    - clk ( PIN clk ) ( store wclk ) ( store rclk ) ( late1 A ) ( early3 CLK ) ( early2 CLK ) ( early1 CLK )
      ( early0 CLK ) + USE SIGNAL ;
    - d ( PIN d ) ( fabric0 D ) ( early0 D ) + USE SIGNAL ;
    - h0 ( fabric1 D ) ( fabric0 QN ) + USE SIGNAL ;
    - hclk ( PIN hclk ) ( fabric1 CLK ) ( fabric0 CLK ) + USE SIGNAL ;
    - hq ( PIN hq ) ( fabric1 QN ) + USE SIGNAL ;
    - q ( PIN q ) ( late_3 QN ) + USE SIGNAL ;
    - q0 ( early1 D ) ( early0 QN ) + USE SIGNAL ;
    - q1 ( early2 D ) ( early1 QN ) + USE SIGNAL ;
    - q2 ( early3 D ) ( early2 QN ) + USE SIGNAL ;
    - q3 ( late_0 D ) ( early3 QN ) + USE SIGNAL ;
    - q4 ( late_1 D ) ( late_0 QN ) + USE SIGNAL ;
    - q5 ( late_2 D ) ( late_1 QN ) + USE SIGNAL ;
    - q6 ( late_3 D ) ( late_2 QN ) + USE SIGNAL ;
END NETS
END DESIGN
