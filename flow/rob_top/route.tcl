source flow/common/libs.tcl
source flow/common/clock_report.tcl
source flow/common/ports.tcl
source flow/common/limits.tcl

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out $build/rob_top
set partition $build/rob_chan
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# LIBRARIES AND CLOCK TREE
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$out/synth.v"}]
set vts [netlist_vts $netlist]
set macro_views [list $platform/lib/NLDM/fakeregfile_128x64.lib $partition/rob_chan_%CORNER%.lib]
read_asap7_libs $vts {slow fast} $macro_views
read_db $out/cts.odb
set_mode func
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/sdc/rob_top_func.sdc"}]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set_slow_corner_derates

# SHIFT MODE
estimate_parasitics -placement
read_second_mode shift $vts [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "flow/sdc/rob_top_shift.sdc"}] func $macro_views
set scenes {slow fast shift_slow shift_fast}

# LAYERS
# The partitions block M1 to M6 over their whole area, so only M7 crosses them; M8 and M9 carry the grid.
# Part of each layer is kept for detailed routing: 0.15 on M2 to M4 and 0.1 on M6, where the band and the
# SRAMs' pin edges crowd them (with 0.25, then 0.2, the band stayed over on 18 and 4 gcell edges, and with
# unturned SRAMs M6 beside their pins on 28), and less on M5 and M7, each under a tenth used.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.15
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.1
set_global_routing_layer_adjustment M7 0.1

# Overflow against the adjusted capacity is only reported by the router, so the edges over capacity
# are counted in the congestion report.
proc route_globally {report} {
  file delete $report
  global_route -allow_congestion -verbose -congestion_iterations 100 -congestion_report_file $report
  set edges 0
  set worst 0
  if {[file exists $report]} {
    set file [open $report]
    set text [read $file]
    close $file
    set edges [regexp -all -line {^violation type:} $text]
    foreach {- over} [regexp -all -inline {congestion:(\d+)} $text] {
      set worst [expr {max($worst, $over)}]
    }
  }
  puts "global route overflow: $edges gcell edges, at most $worst tracks over"
  return [list $edges $worst]
}

# GLOBAL ROUTE
set started [clock seconds]
route_globally $out/route_congestion.rpt
estimate_parasitics -global_routing
puts "after global route:"
report_corner_slacks $scenes

# REPAIR ON GLOBAL ROUTES
# No repair_design here: on the global routes it counted some 5,800 long wires and strung 30,000 small
# buffers along them (the broadcasts of the lookup slot to the partitions took some 40 each), and setup fell
# from -38 to -216 ps. The tree stage has already repaired slew and load on placement estimates.
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6

# SLEW AND LOAD
# The setup repair's rebuffering can leave a small buffer on a long net: on run T18 a BUFx2 drove a reset
# net of 1 mm, 6.97 ns at SS. Only the nets over a limit are repaired (flow/common/limits.tcl).
repair_limit_violators $out/route_limits.rpt

# Ports that meet logic get a buffer of their own; the clock ports feed their muxes, trees and partitions directly.
buffer_bare_ports {core_clk apb_clk scan_clk rclk*} BUFx4_ASAP7_75t_SL
detailed_placement
check_placement
set overflow [route_globally $out/route_congestion.rpt]
estimate_parasitics -global_routing
puts "global route: [expr {[clock seconds] - $started}] s"

# JUDGEMENT
# Detailed routing starts only on a global route without overflow beyond the few edges below, and with
# setup missed by 90 ps at most;
# on this kit setup came out 20 to 45 ps better after detailed routing and extraction than on global routes,
# and the rest is left to the ECO on the extracted layout.
set slacks [report_corner_slacks $scenes]
report_clock_tree {core_clk apb_clk} slow
report_partition_clocks slow
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded > $out/groute_timing.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded >> $out/groute_timing.rpt
report_checks -scenes {shift_slow shift_fast} -path_delay min -group_path_count 5 -format full_clock_expanded >> $out/groute_timing.rpt
write_db $out/groute.odb
# A few edges one track over, at the SRAMs' pin edges and the partitions' corners, are left to the detailed
# router, which has tracks there that the global router's grid does not count.
lassign $overflow edges worst
if {$edges > 8 || $worst > 1} {
  error "global route overflows on $edges gcell edges, up to $worst tracks, see $out/route_congestion.rpt"
}
set setup_slack [lindex [dict get $slacks slow setup] 0]
if {$setup_slack < -90} {
  error "setup misses by [format %.1f [expr {-$setup_slack}]] ps on global routes"
}

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this only confirms that nothing is flagged.
puts "antenna violations: [check_antennas]"

# DETAILED ROUTE
set started [clock seconds]
detailed_route -output_drc $out/route_drc.rpt -verbose 1
puts "detailed route: [expr {[clock seconds] - $started}] s"

# CHECKS
drt::check_drc -output_file $out/route_check_drc.rpt
puts "wiring faults: [check_wiring]"
puts "antenna violations: [check_antennas]"

# SAVE
write_db $out/route.odb
write_def $out/route.def
