# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Shift mode: every clock mux selects scan_clk and the chains shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are parked low in test. The clock muxes are mapped
# with a hazard-free cover that has a term of both clocks, and without this the
# timer takes the functional clocks there for gates on scan_clk.
set_case_analysis 0 [get_ports {core_clk rclk* apb_clk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The register-file macro has only the kit's typical view (0.70 V, 25 C). The kit's own flops are 1.40 to
# 1.51 times slower at SS and 0.71 to 0.76 times as fast at FF as at TT, so the macro's delays are taken 40%
# slower late and 40% faster early, and its setup and hold times 40% longer (the early check derate
# lengthens hold times).
set_timing_derate -late -cell_delay 1.40 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.60 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.40 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_check 1.40 [get_lib_cells */fakeregfile_128x64]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set inputs [get_ports -filter "direction == input" {*}]
set inputs [delete_from_list $inputs [get_ports {scan_clk core_clk rclk* apb_clk}]]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
