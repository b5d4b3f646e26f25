# CLOCKS
create_clock -name core_clk -period 937 [get_ports core_clk]
for {set lane 0} {$lane < 16} {incr lane} {
    create_clock -name rclk_$lane -period 937 [get_ports "rclk\[$lane\]"]
}
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode: the clock muxes pass core_clk and apb_clk, and scan is off.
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

# LANE PORTS
for {set lane 0} {$lane < 16} {incr lane} {
    set names {}
    for {set bit [expr {64 * $lane}]} {$bit < 64 * $lane + 64} {incr bit} {
        lappend names "lane_rdata\[$bit\]"
    }
    lappend names "lane_rvalid\[$lane\]"
    set_input_delay -clock rclk_$lane -max 360 [get_ports $names]
    set_input_delay -clock rclk_$lane -min 60 [get_ports $names]
}

# SCHEDULER AND READ DATA PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set core_inputs [get_ports -filter "direction == input" {sched_* axi*_rready}]
set core_outputs [get_ports -filter "direction == output" {sched_* axi*}]

set_input_delay {*}$core -max 420 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 470 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB PORTS
set apb [at_mean_arrival apb_clk]
set apb_inputs [get_ports -filter "direction == input" {apb_p*}]
set apb_outputs [get_ports -filter "direction == output" {apb_p*}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN PORTS
# Scan ports carry nothing in this mode, so they have no functional budget and
# the shift mode times them. Each scan output still takes an output delay
# against its chain's clock, as every output must, and is then taken out of
# the timing below; the scan inputs reach only SI pins, whose arcs are off,
# and are held by case analysis below.
set chain_clocks {core_clk apb_clk}
for {set channel 0} {$channel < 8} {incr channel} {
    lappend chain_clocks core_clk rclk_[expr {2 * $channel}] rclk_[expr {2 * $channel + 1}]
}
set chain 0
foreach clock $chain_clocks {
    set chain_clock [at_mean_arrival $clock]
    set_output_delay {*}$chain_clock -max 0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_clock -min 0 [get_ports "scan_out\[$chain\]"]
    incr chain
}

# SCAN IN THIS MODE
# scan_en is 0 by case analysis, so no scan flop selects SI and nothing
# samples the scan outputs; the chains move data only in the shift mode,
# which times them. The SI checks are disabled on the scan flop cells, and
# the scan outputs are taken out of the timing here.
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
set_false_path -to [get_ports scan_out*]

# The scan inputs are taken as 0. Each reaches only the SI pin of its chain's
# first flop, which no flop selects with scan_en at 0, so any value serves and
# no functional path changes. The limits give the scan ports no functional
# budget, so they take no input delay in this mode.
set_case_analysis 0 [get_ports scan_in*]

# RESETS
set core_reset_sync [get_cells -hierarchical "*u_core_rst_sync.sync_q* *u_core_rst_apb_sync.sync_q*"]
set apb_reset_sync [get_cells -hierarchical "*u_apb_rst_sync.sync_q*"]

# Both resets are asynchronous at the pins and assert their synchronizers
# at once, in the core domain and in the APB domain.
set_max_delay 700 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync
set_max_delay 700 -ignore_clock_latency -from [get_ports apb_rst_n] -to $apb_reset_sync
set_false_path -hold -from [get_ports apb_rst_n] -to $apb_reset_sync

# BEAT OFFSETS
# Each partition's offset copy crosses into the lanes' clocks inside the
# partition, which takes 250 ps of the 700 ps crossing bound from its pins.
set offsets [get_cells -hierarchical "g_phase*.offset*"]
set_max_delay 250 -ignore_clock_latency -from $offsets -to [get_pins u_chan_*/cfg_offset*]
set_false_path -hold -from $offsets -to [get_pins u_chan_*/cfg_offset*]

# MAILBOX CROSSINGS
set request [get_cells -hierarchical "*u_apb.mb_req*"]
set request_sync [get_cells -hierarchical "*u_regs.u_req_sync.sync_q1*"]
set ack [get_cells -hierarchical "*u_regs.mb_ack*"]
set ack_sync [get_cells -hierarchical "*u_apb.u_ack_sync.sync_q1*"]
set held [get_cells -hierarchical "*u_apb.mb_write* *u_apb.mb_addr* *u_apb.mb_wdata*"]
set core_side [get_cells -hierarchical "*u_regs.*"]
set read_data [get_cells -hierarchical "*u_regs.mb_rdata*"]
set apb_read [get_cells -hierarchical "*u_apb.apb_prdata*"]

# Request and acknowledge levels into their two-flop synchronizers.
set_max_delay 700 -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync
set_max_delay 700 -ignore_clock_latency -from $ack -to $ack_sync
set_false_path -hold -from $ack -to $ack_sync

# Address, data and direction are held from before the request rises until
# the acknowledge is back, so the core side samples them settled.
set_max_delay 700 -ignore_clock_latency -from $held -to $core_side
set_false_path -hold -from $held -to $core_side

# Read data is held from before the acknowledge rises until the request falls.
set_max_delay 700 -ignore_clock_latency -from $read_data -to $apb_read
set_false_path -hold -from $read_data -to $apb_read
