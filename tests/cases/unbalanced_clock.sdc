# unbalanced_clock.sdc: clocks and drivers of unbalanced_clock.def, written by hand

create_clock -name clk  -period 1000 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
