# spares_far.def: test case for the spare check, two complete clusters and five registers,
# of which u_status.clip_reg lies about 31 um from the nearest cluster centre
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_far ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60480 30240 ) ;
COMPONENTS 35 ;
    - spare_0_0 TIELOx1_ASAP7_75t_L + PLACED ( 8100 9720 ) N ;
    - spare_0_1 INVx1_ASAP7_75t_L + PLACED ( 8262 9720 ) N ;
    - spare_0_2 INVx1_ASAP7_75t_L + PLACED ( 8424 9720 ) N ;
    - spare_0_3 INVx4_ASAP7_75t_L + PLACED ( 8586 9720 ) N ;
    - spare_0_4 BUFx2_ASAP7_75t_L + PLACED ( 8910 9720 ) N ;
    - spare_0_5 BUFx4_ASAP7_75t_L + PLACED ( 9180 9720 ) N ;
    - spare_0_6 NAND2x1_ASAP7_75t_L + PLACED ( 9558 9720 ) N ;
    - spare_0_7 NAND2x1_ASAP7_75t_L + PLACED ( 9882 9720 ) N ;
    - spare_0_8 NOR2x1_ASAP7_75t_L + PLACED ( 10206 9720 ) N ;
    - spare_0_9 NOR2x1_ASAP7_75t_L + PLACED ( 8100 9990 ) FS ;
    - spare_0_10 AOI21x1_ASAP7_75t_L + PLACED ( 8424 9990 ) FS ;
    - spare_0_11 OAI21x1_ASAP7_75t_L + PLACED ( 8856 9990 ) FS ;
    - spare_0_12 XOR2x1_ASAP7_75t_L + PLACED ( 9288 9990 ) FS ;
    - spare_0_13 SDFHx1_ASAP7_75t_L + PLACED ( 8100 10260 ) N ;
    - spare_0_14 SDFHx1_ASAP7_75t_L + PLACED ( 9450 10260 ) N ;
    - spare_1_0 TIELOx1_ASAP7_75t_L + PLACED ( 28080 9720 ) N ;
    - spare_1_1 INVx1_ASAP7_75t_L + PLACED ( 28242 9720 ) N ;
    - spare_1_2 INVx1_ASAP7_75t_L + PLACED ( 28404 9720 ) N ;
    - spare_1_3 INVx4_ASAP7_75t_L + PLACED ( 28566 9720 ) N ;
    - spare_1_4 BUFx2_ASAP7_75t_L + PLACED ( 28890 9720 ) N ;
    - spare_1_5 BUFx4_ASAP7_75t_L + PLACED ( 29160 9720 ) N ;
    - spare_1_6 NAND2x1_ASAP7_75t_L + PLACED ( 29538 9720 ) N ;
    - spare_1_7 NAND2x1_ASAP7_75t_L + PLACED ( 29862 9720 ) N ;
    - spare_1_8 NOR2x1_ASAP7_75t_L + PLACED ( 30186 9720 ) N ;
    - spare_1_9 NOR2x1_ASAP7_75t_L + PLACED ( 28080 9990 ) FS ;
    - spare_1_10 AOI21x1_ASAP7_75t_L + PLACED ( 28404 9990 ) FS ;
    - spare_1_11 OAI21x1_ASAP7_75t_L + PLACED ( 28836 9990 ) FS ;
    - spare_1_12 XOR2x1_ASAP7_75t_L + PLACED ( 29268 9990 ) FS ;
    - spare_1_13 SDFHx1_ASAP7_75t_L + PLACED ( 28080 10260 ) N ;
    - spare_1_14 SDFHx1_ASAP7_75t_L + PLACED ( 29430 10260 ) N ;
    - u_ctrl.count_reg\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 9180 5400 ) N ;
    - u_ctrl.count_reg\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 20520 16200 ) N ;
    - u_ctrl.state_reg SDFHx1_ASAP7_75t_L + PLACED ( 34020 18900 ) N ;
    - u_sync.stage1_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 4860 2160 ) N ;
    - u_status.clip_reg SDFHx1_ASAP7_75t_L + PLACED ( 55080 24840 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 15120 ) N ;
END PINS
NETS 3 ;
    - spare_0_low ( spare_0_0 L ) ( spare_0_1 A ) ( spare_0_2 A ) ( spare_0_3 A ) ( spare_0_4 A )
      ( spare_0_5 A ) ( spare_0_6 A ) ( spare_0_6 B ) ( spare_0_7 A ) ( spare_0_7 B ) ( spare_0_8 A )
      ( spare_0_8 B ) ( spare_0_9 A ) ( spare_0_9 B ) ( spare_0_10 A1 ) ( spare_0_10 A2 ) ( spare_0_10 B )
      ( spare_0_11 A1 ) ( spare_0_11 A2 ) ( spare_0_11 B ) ( spare_0_12 A ) ( spare_0_12 B ) ( spare_0_13 CLK )
      ( spare_0_13 D ) ( spare_0_13 SE ) ( spare_0_13 SI ) ( spare_0_14 CLK ) ( spare_0_14 D )
      ( spare_0_14 SE ) ( spare_0_14 SI ) + USE SIGNAL ;
    - spare_1_low ( spare_1_0 L ) ( spare_1_1 A ) ( spare_1_2 A ) ( spare_1_3 A ) ( spare_1_4 A )
      ( spare_1_5 A ) ( spare_1_6 A ) ( spare_1_6 B ) ( spare_1_7 A ) ( spare_1_7 B ) ( spare_1_8 A )
      ( spare_1_8 B ) ( spare_1_9 A ) ( spare_1_9 B ) ( spare_1_10 A1 ) ( spare_1_10 A2 ) ( spare_1_10 B )
      ( spare_1_11 A1 ) ( spare_1_11 A2 ) ( spare_1_11 B ) ( spare_1_12 A ) ( spare_1_12 B ) ( spare_1_13 CLK )
      ( spare_1_13 D ) ( spare_1_13 SE ) ( spare_1_13 SI ) ( spare_1_14 CLK ) ( spare_1_14 D )
      ( spare_1_14 SE ) ( spare_1_14 SI ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_ctrl.count_reg\[0\] CLK ) ( u_ctrl.count_reg\[1\] CLK ) ( u_ctrl.state_reg CLK )
      ( u_sync.stage1_reg CLK ) ( u_status.clip_reg CLK ) + USE SIGNAL ;
END NETS
END DESIGN
