source flow/common/libs.tcl
source flow/common/clock_report.tcl

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out $build/rob_chan
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# LIBRARIES AND PLACEMENT
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$out/synth.v"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/sdc/rob_chan_func.sdc"}]
read_asap7_libs [netlist_vts $netlist]
read_db $out/place.odb
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set_routing_layers -signal M1-M6 -clock M2-M6
set_slow_corner_derates

# CLOCK MUXES
# Placement pulls the three scan muxes together by their shared scan_clk and test_mode nets, 56 um from the
# core_clk port, which put two tree buffers ahead of the core_clk mux. Each mux goes beside its own port.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach port {core_clk rclk[0] rclk[1]} {
  set net [[$block findBTerm $port] getNet]
  set muxes [lsort -unique [lmap iterm [$net getITerms] {$iterm getInst}]]
  if {[llength $muxes] != 1} {
    error "$port drives [llength $muxes] cells, expected its clock mux alone"
  }
  set mux [lindex $muxes 0]
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$mux getMaster] getWidth] / 2}]
  set y [expr {[$pin yMin] > [$core yMax] ? [$core yMax] - [[$mux getMaster] getHeight] : [$core yMin]}]
  $mux setLocation $x $y
  puts "[$mux getName] by $port at [format {%.2f %.2f} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] um"
}
detailed_placement

# CLOCK WIRES
# The platform prices clock wire at 51 ohm/um; the trunks will run on M5 at 19.
set_wire_rc -clock -layer M5

# CLOCK TREES
# SLVT buffers: the port bounds into the lane synchronizers are counted from the core_clk reference pin,
# so every picosecond of core_clk insertion comes off them. The muxes stay single.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 16 \
  -max_slew 55 \
  -max_skew 40 \
  -no_gate_clones
set ::clock_tree_built 1

# CONSTRAINTS AGAIN
# Port budgets now count from the mean arrival at the registers, so the SDC is read again behind the tree.
read_sdc $sdc
set_propagated_clock [all_clocks]
set_slow_corner_derates
estimate_parasitics -placement
puts "after the tree:"
report_corner_slacks {slow fast}

# REPAIR
# Hold is padded 6 ps past zero, which flat timing at the top takes away again.
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_corner_slacks {slow fast}
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded > $out/cts_timing.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded >> $out/cts_timing.rpt
report_clock_skew -digits 1
report_clock_tree {core_clk rclk_0 rclk_1} slow
report_design_area

# SAVE
write_db $out/cts.odb
write_def $out/cts.def
