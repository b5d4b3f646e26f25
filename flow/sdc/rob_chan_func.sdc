# CLOCKS
create_clock -name core_clk -period 937 [get_ports core_clk]
create_clock -name rclk_0 -period 937 [get_ports {rclk[0]}]
create_clock -name rclk_1 -period 937 [get_ports {rclk[1]}]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode: the clock muxes pass core_clk and rclk, and scan is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk is parked low outside test. The clock muxes are mapped with a
# hazard-free cover that has a term of both clocks, and without this the timer
# takes scan_clk there for a gate on the functional clocks.
set_case_analysis 0 [get_ports scan_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# LANE PORTS
foreach lane {0 1} {
    set names {}
    for {set bit [expr {64 * $lane}]} {$bit < 64 * $lane + 64} {incr bit} {
        lappend names "lane_rdata\[$bit\]"
    }
    lappend names "lane_rvalid\[$lane\]"
    set_input_delay -clock rclk_$lane -max 360 [get_ports $names]
    set_input_delay -clock rclk_$lane -min 60 [get_ports $names]
}

# CORE PORTS
# Both ends are registered and about 1 mm of wire lies between: of the 907 ps
# left after uncertainty, the top's flop and the wire take 450 and we keep 457.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports -filter "direction == input" {*}]
set core_inputs [delete_from_list $core_inputs [get_ports {core_clk rclk* lane_* scan_* test_mode}]]
set core_outputs [delete_from_list [all_outputs] [get_ports scan_out*]]
set_input_delay {*}$outside -max 450 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 450 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# cfg_offset and core_rst_n also reach the lanes' synchronizers under the
# 700 ps crossing bound, which counts from the reference pin about 210 ps
# down the clock tree. Their drivers in the top sit beside the partition
# (the per-partition reset register) or are static while a lane carries
# bursts (the offset), so they take 250 ps, which leaves the bound room for
# the hold padding that the shift mode needs on the same paths.
set_input_delay {*}$outside -max 250 [get_ports {cfg_offset* core_rst_n}]

# SCAN PORTS
# Each chain takes the budget of the core ports against its own clock.
foreach chain {0 1 2} clock {core_clk rclk_0 rclk_1} {
    set chain_clock [at_mean_arrival $clock]
    set_input_delay {*}$chain_clock -max 450 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_clock -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_clock -max 450 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# SCAN IN THIS MODE
# scan_en is 0 by case analysis, so no scan flop selects SI and nothing
# samples the scan outputs; the chains move data only in the shift mode,
# which times them. The SI checks are disabled on the scan flop cells, and
# the scan outputs are taken out of the timing here.
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
set_false_path -to [get_ports scan_out*]

# CROSSINGS
foreach lane {0 1} {
    set pointer [get_cells -hierarchical "*u_lane${lane}_rx*wptr_q* *u_lane${lane}_rx*open_q*"]
    set pointer_sync [get_cells -hierarchical "*u_lane${lane}_rd*sync_q1*"]
    set words [get_cells -hierarchical "*u_lane${lane}_buf*word_q*"]
    set beat [get_cells -hierarchical "*u_out*beat_data_q*"]
    set offset_sync [get_cells -hierarchical "*u_lane${lane}_rx*u_offset_sync*sync_q1*"]
    set reset_sync [get_cells -hierarchical "*u_lane${lane}_rst_sync*sync_q*"]

    # The write pointer, a unit-distance code, and the done flag enter the core
    # side through two-flop synchronizers. The bound keeps the pointer's skew
    # below a period.
    set_max_delay 700 -ignore_clock_latency -from $pointer -to $pointer_sync
    set_false_path -hold -from $pointer -to $pointer_sync

    # Buffer words are read only after the write pointer that covers them has
    # crossed its synchronizer, two core cycles or more after the write. The
    # bound keeps their settling well inside that time.
    set_max_delay 700 -ignore_clock_latency -from $words -to $beat
    set_false_path -hold -from $words -to $beat

    # The beat offset is static while bursts arrive and enters the lane
    # through its own synchronizer.
    set_max_delay 700 -ignore_clock_latency -from [get_ports cfg_offset*] -to $offset_sync
    set_false_path -hold -from [get_ports cfg_offset*] -to $offset_sync

    # Core reset asserts the lane's reset synchronizer asynchronously.
    set_max_delay 700 -ignore_clock_latency -from [get_ports core_rst_n] -to $reset_sync
    set_false_path -hold -from [get_ports core_rst_n] -to $reset_sync
}
