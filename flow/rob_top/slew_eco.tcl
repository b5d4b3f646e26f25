source flow/common/libs.tcl
source flow/common/limits.tcl

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out $build/rob_top
set partition $build/rob_chan
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$out/synth.v"}]
set vts [netlist_vts $netlist]
set macro_views [list $platform/lib/NLDM/fakeregfile_128x64.lib $partition/rob_chan_%CORNER%.lib]

# EXTRACTION
# In a session of its own, because extraction drops the router's patches from the database.
if {[info exists ::env(SLEW_EXTRACT)]} {
  read_asap7_libs $vts {slow} $macro_views
  read_db $out/eco.odb
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/eco.spef
  write_verilog $out/eco.v
  exit
}

# ECO RESULT
read_asap7_libs $vts {slow fast} $macro_views
read_db $out/eco.odb
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/sdc/rob_top_func.sdc"}]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set_slow_corner_derates
read_spef $out/eco.spef

# NETS TO REPAIR
# The open timer reads the slew at the far loads of some long nets well above this flow's figures. On run
# T33 the sign-off put scan enable branches at up to 330 ps and test_mode at u_chan_7 at 352 ps, over their
# limits of 320 and 303 ps, where the ECO's repair on its own extraction had left no net over 270 ps. The nets
# that the open timer lists over 270 ps in either mode are repaired here to 180 ps by this flow's figures,
# which covers that gap; every other net is left as routed.
set nets {}
set file [open $out/slew_nets.txt]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend nets [string trim $line]
  }
}
close $file
set block [ord::get_db_block]
if {[llength $nets] == 0} {
  puts "slew ECO: no net to repair"
  write_db $out/slew_eco.odb
  exit
}
puts "slew ECO: [llength $nets] nets listed by the open timer"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set_dont_touch [get_nets *]
foreach net $nets {
  unset_dont_touch [get_nets $net]
}
set_max_transition 180 [current_design]
repair_design -case_ports
unset_dont_touch [get_nets *]
set_max_transition $::limit_slew_ps [current_design]

# LEGALIZE AND ROUTE THE CHANGES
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
puts "slew ECO: $changed cells new, resized or moved"
detailed_route -output_drc $out/slew_eco_drc.rpt -verbose 1
puts "wiring faults: [check_wiring]"
write_db $out/slew_eco.odb
