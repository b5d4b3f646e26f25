# deliberately bad: the register file u_half_1.u_data_5.u_mem reads in four times its typical delay
set_timing_derate -late -cell_delay 4.0 [get_cells u_half_1.u_data_5.u_mem]
