source flow/common/libs.tcl
source flow/common/scan.tcl
source flow/common/ports.tcl

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out $build/rob_chan
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# LIBRARIES AND FLOORPLAN
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$out/synth.v"}]
set vts [netlist_vts $netlist]
read_asap7_libs $vts
read_db $out/floorplan.odb
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/sdc/rob_chan_func.sdc"}]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set_routing_layers -signal M1-M6
set_slow_corner_derates

# GLOBAL PLACEMENT
# Timing pulls the check buffer's lookup select into a knot below the lk_slot pins, between the slot registers to
# the west and the lookup registers to the east, at about 85% local density. All of its M4 traffic then crossed one
# column, where the M5 supply pair's via stacks also take an M4 track each rail, and global routing overflowed there.
# The placer's own congestion estimate, with a target below its default of 1.0, spreads that knot before the tree.
global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.85 \
  -routability_check_overflow 0.5 -density 0.65

# SCAN CHAINS
# Lane chains follow their rclk, so no chain crosses into another tree.
stitch_scan_chains {{0 core_clk} {1 rclk_0} {2 rclk_1}} $out/chains.txt 4.0
buffer_scan_enable 24

# PORT BUFFERS
# Clock ports keep their single mux, the clock tree stage buffers scan_clk, and scan_en and test_mode are
# constant in every mode.
buffer_bare_ports {core_clk rclk* scan_clk scan_en test_mode} BUFx4_ASAP7_75t_SL
global_connect

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} > $out/place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -format end >> $out/place_timing.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

set_power_activity -input -activity 0.2
analyze_power_grid -net VDD -corner slow -source_type STRAPS
analyze_power_grid -net VSS -corner slow -source_type STRAPS

# SAVE
write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v

# CONGESTION
global_route -allow_congestion -congestion_report_file $out/place_congestion.rpt

# LANE PLACEMENT
# Mean height of each group's cells, to see that the lanes sit by the south edge
set heights {}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  regexp {^(u_[a-z0-9_]+?)(_rx|_buf|_rd)?[.]} [$inst getName] -> group suffix
  if {![info exists group]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend heights $group$suffix $y
  unset group
}
dict for {group values} $heights {
  set sum 0
  foreach y $values {
    incr sum $y
  }
  puts [format "%-18s %5d cells, mean y %6.1f um" $group [llength $values] [expr {double($sum) / [llength $values] / $dbu}]]
}
