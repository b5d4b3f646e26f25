source flow/common/libs.tcl
source flow/common/clock_report.tcl
source flow/common/ports.tcl

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out $build/rob_chan
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads

# LIBRARIES AND CLOCK TREE
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$out/synth.v"}]
set vts [netlist_vts $netlist]
read_asap7_libs $vts
read_db $out/cts.odb
set_mode func
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/sdc/rob_chan_func.sdc"}]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set_slow_corner_derates

# SHIFT MODE
estimate_parasitics -placement
read_second_mode shift $vts [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "flow/sdc/rob_chan_shift.sdc"}]
set scenes {slow fast shift_slow shift_fast}

# LAYERS
# M1 carries the cell pins, so signal wires start on M2, and clocks keep to M4 and up. The reserved M6 tracks,
# rails and straps are obstructions that the router counts itself; a quarter of each layer is kept for detailed routing.
set_routing_layers -signal M2-M6 -clock M4-M6

# EDGE BAND
# Along the north edge, where the top's router reaches the pins on M5 from above, the partition keeps
# M4 to M6 clear for 0.3 um but for the pins themselves and 100 nm beside them, so that no pad or jog of
# its own stands beside a pin at the edge (run T18: markers at six pins where such shapes stood).
proc keep_edge_band {band gap} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set top [$die yMax]
  set low [expr {$top - round($band * $dbu)}]
  set windows {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMax] == $top && [[$box getTechLayer] getName] eq "M5"} {
          lappend windows [list [expr {[$box xMin] - round($gap * $dbu)}] [expr {[$box xMax] + round($gap * $dbu)}]]
        }
      }
    }
  }
  set windows [lsort -integer -index 0 $windows]
  set obstructions {}
  foreach name {M4 M6} {
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] $low [$die xMax] $top]
  }
  set x [$die xMin]
  foreach window $windows {
    lassign $window x1 x2
    if {$x1 > $x} {
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer M5] $x $low $x1 $top]
    }
    set x [expr {max($x, $x2)}]
  }
  if {$x < [$die xMax]} {
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer M5] $x $low [$die xMax] $top]
  }
  puts "edge band: [llength $windows] north pins, [llength $obstructions] obstructions"
  return $obstructions
  if {[llength $windows] == 0} {
    error "no M5 pin on the north edge"
  }
}
set edge_band [keep_edge_band 0.3 0.1]
set_global_routing_layer_adjustment M2-M6 0.25

# The router accepts overflow against the adjusted capacity while raw tracks are free and only reports it,
# so the edges over capacity are counted in the congestion report.
proc route_globally {report} {
  file delete $report
  global_route -allow_congestion -verbose -congestion_iterations 100 -congestion_report_file $report
  set edges 0
  if {[file exists $report]} {
    set file [open $report]
    set edges [regexp -all -line {^violation type:} [read $file]]
    close $file
  }
  puts "global route overflow: $edges gcell edges"
  return $edges
}

# GLOBAL ROUTE
set started [clock seconds]
route_globally $out/route_congestion.rpt
estimate_parasitics -global_routing
puts "after global route:"
report_corner_slacks $scenes

# REPAIR ON GLOBAL ROUTES
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6

# Setup repair takes out buffers, port buffers too; a port left bare gets a new one.
buffer_bare_ports {core_clk rclk* scan_clk scan_en test_mode} BUFx4_ASAP7_75t_SL
detailed_placement
check_placement
set overflow [route_globally $out/route_congestion.rpt]
estimate_parasitics -global_routing
puts "global route: [expr {[clock seconds] - $started}] s"

# JUDGEMENT
# Detailed routing starts only on a global route without overflow and with setup missed by 30 ps at most.
set slacks [report_corner_slacks $scenes]
report_clock_tree {core_clk rclk_0 rclk_1} slow
report_scan_clock_arrivals shift_slow
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded > $out/groute_timing.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded >> $out/groute_timing.rpt
report_checks -scenes {shift_slow shift_fast} -path_delay min -group_path_count 5 -format full_clock_expanded >> $out/groute_timing.rpt
write_db $out/groute.odb
if {$overflow > 0} {
  error "global route overflows on $overflow gcell edges, see $out/route_congestion.rpt"
}
set setup_slack [lindex [dict get $slacks slow setup] 0]
if {$setup_slack < -30} {
  error "setup misses by [format %.1f [expr {-$setup_slack}]] ps on global routes"
}

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this only confirms that nothing is flagged.
puts "antenna violations: [check_antennas]"

# DETAILED ROUTE
set started [clock seconds]
detailed_route -output_drc $out/route_drc.rpt -verbose 1
puts "detailed route: [expr {[clock seconds] - $started}] s"

# The edge band's obstructions served the router alone; the layout keeps none, and the check below sees
# only the metal.
foreach obstruction $edge_band {
  odb::dbObstruction_destroy $obstruction
}

# CHECKS
drt::check_drc -output_file $out/route_check_drc.rpt
puts "wiring faults: [check_wiring]"
puts "antenna violations: [check_antennas]"

# SAVE
write_db $out/route.odb
write_def $out/route.def
