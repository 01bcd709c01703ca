# early_branch.def: a clock tree with a branch buffer clk_port_0 before a slot gate and smp_valid, written by hand for check-clock-tree-bad
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN early_branch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 43200 34560 ) ;
COMPONENTS 12 ;
    - clkbuf_0_clk BUFx24_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - clkbuf_1_0_clk BUFx12_ASAP7_75t_L + PLACED ( 20000 10000 ) N ;
    - clk_port_0 BUFx12_ASAP7_75t_L + PLACED ( 30000 10000 ) N ;
    - u_output.sample\[0\].u_gate_slot.u_icg ICGx5_ASAP7_75t_SL + PLACED ( 31000 12000 ) N ;
    - u_output.sample\[0\].sample_real\[0\]$_SDFF_PP0_ SDFHx4_ASAP7_75t_SL + PLACED ( 32000 14000 ) N ;
    - u_output.sample\[0\].sample_imag\[0\]$_SDFF_PP0_ SDFHx4_ASAP7_75t_SL + PLACED ( 32000 16000 ) N ;
    - u_output.smp_valid$_SDFF_PP0_ SDFHx1_ASAP7_75t_SL + PLACED ( 33000 10000 ) N ;
    - u_taps.phase\[0\].active\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 20000 14000 ) N ;
    - u_window.decoded\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 20000 16000 ) N ;
    - u_input.symbol\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 20000 18000 ) N ;
    - u_regs.delay\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 20000 20000 ) N ;
    - u_ahb.phase\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5000 20000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - hclk + NET hclk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( clkbuf_1_0_clk A ) ( clk_port_0 A ) + USE CLOCK ;
    - clknet_1_0_clk ( clkbuf_1_0_clk Y ) ( u_taps.phase\[0\].active\[0\]$_DFF_P_ CLK ) ( u_window.decoded\[0\]$_DFF_P_ CLK )
      ( u_input.symbol\[0\]$_DFF_P_ CLK ) ( u_regs.delay\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - clk_port_0_net ( clk_port_0 Y ) ( u_output.sample\[0\].u_gate_slot.u_icg CLK ) ( u_output.smp_valid$_SDFF_PP0_ CLK )
      + USE CLOCK ;
    - u_output.sample\[0\].gated_clk ( u_output.sample\[0\].u_gate_slot.u_icg GCLK )
      ( u_output.sample\[0\].sample_real\[0\]$_SDFF_PP0_ CLK ) ( u_output.sample\[0\].sample_imag\[0\]$_SDFF_PP0_ CLK )
      + USE CLOCK ;
    - hclk ( PIN hclk ) ( u_ahb.phase\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
