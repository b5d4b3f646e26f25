source flow/common/libs.tcl
source flow/common/clock_report.tcl
source flow/common/limits.tcl

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out $build/rob_top
set partition $build/rob_chan
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$out/synth.v"}]
set macro_views [list $platform/lib/NLDM/fakeregfile_128x64.lib $partition/rob_chan_%CORNER%.lib]
set vts [netlist_vts $netlist]

# EXTRACTION
# In a session of its own, because extraction drops the router's patches from the database.
if {[info exists ::env(ECO_EXTRACT)]} {
  read_asap7_libs $vts {slow} $macro_views
  read_db $out/route.odb
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/route.spef
  exit
}

# ROUTED DESIGN WITH ITS PARASITICS
read_asap7_libs $vts {slow fast} $macro_views
read_db $out/route.odb
set_mode func
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/sdc/rob_top_func.sdc"}]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set_slow_corner_derates
read_second_mode shift $vts [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "flow/sdc/rob_top_shift.sdc"}] func $macro_views
set scenes {slow fast shift_slow shift_fast}
read_spef $out/route.spef
puts "extracted:"
set slacks [report_corner_slacks $scenes]

# ECO
# Only the misses on the extracted layout are repaired, timing and the nets over a slew or load limit. Unchanged cells are locked, so that legalization
# moves only the new and resized ones, and only their nets are routed again.
set worst_setup [tcl::mathfunc::min {*}[lmap scene $scenes {lindex [dict get $slacks $scene setup] 0}]]
set worst_hold [tcl::mathfunc::min {*}[lmap scene $scenes {lindex [dict get $slacks $scene hold] 0}]]
set_max_transition $::limit_slew_ps [current_design]
set over_limits [llength [limit_violator_nets $out/eco_limits.rpt]]
puts "nets over a slew or load limit, extracted: $over_limits"
set block [ord::get_db_block]
if {$worst_setup < 0 || $worst_hold < 0 || $over_limits > 0} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -start_incremental
  if {$worst_setup < 0} {
    repair_timing -setup -setup_margin 12 -skip_pin_swap
  }
  repair_timing -hold -hold_margin 4
  repair_limit_violators $out/eco_limits.rpt
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set changed 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
      continue
    }
    if {[[$inst getMaster] isCore] || [[$inst getMaster] getType] eq "CORE"} {
      incr changed
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  check_placement
  global_route -end_incremental
  puts "ECO: $changed cells new, resized or moved"
  detailed_route -output_drc $out/eco_drc.rpt -verbose 1
  puts "wiring faults: [check_wiring]"
  estimate_parasitics -global_routing
  puts "after the ECO, on global-route estimates:"
  report_corner_slacks $scenes
  puts "nets over a slew or load limit after the ECO, on global-route estimates: [llength [limit_violator_nets $out/eco_limits.rpt]]"
} else {
  puts "ECO: nothing to repair"
}

# SAVE
write_db $out/eco.odb
