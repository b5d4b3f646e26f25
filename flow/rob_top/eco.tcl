source flow/common/libs.tcl
source flow/common/clock_report.tcl
source flow/common/limits.tcl

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out $build/rob_top
set partition $build/rob_chan
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$out/synth.v"}]
set vts [netlist_vts $netlist]

# EXTRACTION
# In a session of its own, because extraction drops the router's patches from the database.
if {[info exists ::env(ECO_EXTRACT)]} {
  read_asap7_libs $vts {slow} [list $platform/lib/NLDM/fakeregfile_128x64.lib $partition/rob_chan_%CORNER%.lib]
  read_db $out/route.odb
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/route.spef
  exit
}

# PARTITION VIEWS
# The partition's views give scan_clk arcs to its scan outputs alone, so in the shift mode no path from a
# partition's register into the top's was timed, and flat timing found them up to 9.0 ps short of hold on T26.
# The repair reads views with the shift view's scan_clk arcs on every output. In the functional mode scan_clk
# is held low, so those arcs time nothing there.
foreach corner {slow fast} {
  exec python3 flow/common/merge_views.py $partition/rob_chan_func_$corner.lib $partition/rob_chan_shift_$corner.lib \
    -o $out/rob_chan_${corner}_scan_arcs.lib --checked {scan_in*} --driven {scan_out*} >@ stdout 2>@ stderr
}
set macro_views [list $platform/lib/NLDM/fakeregfile_128x64.lib $out/rob_chan_%CORNER%_scan_arcs.lib]

# ROUTED DESIGN WITH ITS PARASITICS
read_asap7_libs $vts {slow fast} $macro_views
read_db $out/route.odb
set_mode func
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/sdc/rob_top_func.sdc"}]
read_sdc $sdc
set_propagated_clock [all_clocks]

# PORT MARGIN
# The scheduler and R-channel inputs are budgeted against the register whose clock arrival lies nearest the
# mean, which the sign-off run picks on its own extraction: on run T24 it read their paths 9.3 ps worse than
# this stage did (-1.5 ps against +7.8 ps, runs, record r14). For the repair alone, their latest arrival is
# put 15 ps later than the SDC's budget; the final reports and the sign-off read the SDC as written.
set port_margin_ps 15
set budget [regexp -inline {set_input_delay \{\*\}\$core -max (\d+) \$core_inputs} [read [set file [open $sdc]]]]
close $file
if {[llength $budget] != 2} {
  error "$sdc: no '-max' budget for the core inputs, so the repair's port margin cannot be set"
}
set core_inputs [get_ports -filter "direction == input" {sched_* axi*_rready}]
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {[lindex $budget 1] + $port_margin_ps}] $core_inputs
puts "core inputs for the repair: [llength $core_inputs] ports at -max [expr {[lindex $budget 1] + $port_margin_ps}] ps"
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set_slow_corner_derates
read_second_mode shift $vts [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "flow/sdc/rob_top_shift.sdc"}] func $macro_views

# SHIFT-MODE HOLD MARGIN ON THE CORE INPUTS
# In the shift mode every input's earliest arrival is the register nearest the mean scan_clk arrival, and the
# registers that the scheduler and rready inputs feed take scan_clk late. On T25 the sign-off's timing passed
# the scheduler paths by 1.2 ps and flat timing, whose reference is a partition's register, missed by 10.9 ps
# (runs, record r15); on T28 flat timing missed the rready paths by 6.7 ps (runs, record r16). For the repair
# alone they arrive 20 ps earlier; their functional setup is reported below.
set shift_hold_margin_ps 20
set_mode shift
set sched_inputs [get_ports -filter "direction == input" {sched_*}]
set_input_delay {*}[at_mean_arrival scan_clk] -min [expr {-$shift_hold_margin_ps}] $core_inputs
set_mode func
puts "core inputs for the shift-mode hold repair: [llength $core_inputs] ports at -min -$shift_hold_margin_ps ps"
set scenes {slow fast shift_slow shift_fast}
read_spef $out/route.spef
puts "worst path from the core inputs, with the repair's port margin:"
report_checks -from $core_inputs -path_delay max -scenes slow
puts "worst setup path from the scheduler inputs:"
report_checks -from $sched_inputs -path_delay max -scenes slow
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
  # 8 ps: flat timing across the partitions read shift-mode hold 4.6 ps worse than this stage on run T24.
  repair_timing -hold -hold_margin 8
  # The sign-off's extraction read a path from a partition's output through the ECO's hold buffers 26 ps worse
  # than this stage on T28 (runs, record r16). Cells on paths within 30 ps of the target are resized or swapped
  # to a faster threshold, which leaves the hold buffers in place; then only the ends that now miss hold are
  # repaired, without a second round of padding.
  repair_timing -setup -setup_margin 30 -sequence {size vt_swap} -skip_pin_swap
  repair_timing -hold -hold_margin 8 -hold_missed_only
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
