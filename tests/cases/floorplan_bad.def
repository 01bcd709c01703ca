VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 asap7sc7p5t 4320 4320 N DO 1700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 4320 51570 FS DO 1700 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_tap_store.g_store\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 30000 10000 ) E ;
    - u_input.symbols\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 31000 9000 ) N ;
    - u_output.valid$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 60000 4320 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 30000 ) N ;
    - sym_data[0] + NET sym_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 99958 20000 ) N ;
    - smp_data[0] + NET smp_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 40000 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_input.symbols\[0\]$_DFF_P_ CLK ) ( u_output.valid$_DFF_P_ CLK ) + USE SIGNAL ;
    - sym_data[0] ( PIN sym_data[0] ) ( u_input.symbols\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - smp_data[0] ( PIN smp_data[0] ) ( u_output.valid$_DFF_P_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
