source flow/common/libs.tcl
source flow/common/clock_report.tcl

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out $build/rob_chan
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# LIBRARIES AND PLACEMENT
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$out/synth.v"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/sdc/rob_chan_func.sdc"}]
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "flow/sdc/rob_chan_shift.sdc"}]
set vts [netlist_vts $netlist]
read_asap7_libs $vts
read_db $out/place.odb
set_mode func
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

# SCAN CLOCK
# With the muxes at three edges the bare scan_clk net from the west port had 333 ps of slew and reached them
# 20 ps apart, which the shift mode's hold and removal took. It now runs from a buffer at the port to one
# at the point equally far from the three muxes, and from there to a buffer beside each mux.
set scan_net [get_nets -of_objects [get_ports scan_clk]]
set mux_pins [get_pins -of_objects $scan_net -filter "direction == input"]
set us {}
set vs {}
foreach pin $mux_pins {
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  lappend us [expr {double($x + $y) / $dbu}]
  lappend vs [expr {double($x - $y) / $dbu}]
}
set u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2.0}]
set v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2.0}]
set centre [list [expr {($u + $v) / 2.0}] [expr {($u - $v) / 2.0}]]

set pin [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set entry [list [expr {double([$core xMin]) / $dbu}] [expr {double([$pin yMin] + [$pin yMax]) / 2 / $dbu}]]
set scan_buffers {}
lappend scan_buffers [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net $scan_net -location $entry \
  -buffer_name scan_clk_entry -net_name scan_clk_trunk]
foreach mux [lsort -unique [lmap pin $mux_pins {get_full_name [get_cells -of_objects $pin]}]] {
  lassign [[$block findInst $mux] getLocation] x y
  set pins {}
  foreach pin $mux_pins {
    if {[get_full_name [get_cells -of_objects $pin]] eq $mux} {
      lappend pins $pin
    }
  }
  lappend scan_buffers [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name scan_clk_mux -net_name scan_clk_mux]
}
set trunk [get_nets -of_objects [get_pins [get_full_name [lindex $scan_buffers 0]]/Y]]
lappend scan_buffers [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net $trunk -location $centre \
  -buffer_name scan_clk_centre -net_name scan_clk_branch]
set_dont_touch $scan_buffers
puts "scan_clk buffers: [lmap inst $scan_buffers {get_full_name $inst}], centre at [format {%.2f %.2f} {*}$centre] um"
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

# SHIFT MODE
# Repairs see both modes, so that hold and removal also hold while scan_clk drives every tree.
read_second_mode shift $vts $shift_sdc
puts "after the tree:"
report_corner_slacks {slow fast shift_slow shift_fast}

# REPAIR
# Hold is padded 6 ps past zero, which flat timing at the top takes away again.
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_corner_slacks {slow fast shift_slow shift_fast}
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded > $out/cts_timing.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded >> $out/cts_timing.rpt
report_checks -scenes {shift_slow shift_fast} -path_delay min -group_path_count 5 -format full_clock_expanded >> $out/cts_timing.rpt
report_scan_clock_arrivals shift_slow
report_clock_skew -digits 1
report_clock_tree {core_clk rclk_0 rclk_1} slow
report_design_area

# SAVE
write_db $out/cts.odb
write_def $out/cts.def
