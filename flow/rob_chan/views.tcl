source flow/common/libs.tcl

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out $build/rob_chan
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$out/synth.v"}]

# One corner and one mode a session. With several corners loaded, every view gets the slow corner's
# clock-to-output. The two modes are written apart and merged afterwards, because in one session the
# case analysis of each mode would park the other's clocks.
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $out}]
if {$corner ni {slow typical fast} || $mode ni {func shift}} {
  error "VIEW_CORNER must be slow, typical or fast and VIEW_MODE func or shift, not '$corner' and '$mode'"
}

# ROUTED PARTITION
read_asap7_libs [netlist_vts $netlist] [list $corner]
read_db $out/final.odb
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? "$views/views.sdc" : "$views/views_shift.sdc"}]
set_propagated_clock [all_clocks]
read_spef $out/final.spef

# TIMING VIEW
# The merged view keeps the functional view's library name.
set library [expr {$mode eq "func" ? "rob_chan_$corner" : "rob_chan_shift_$corner"}]
write_timing_model -corner $corner -library_name $library -cell_name rob_chan $views/rob_chan_${mode}_$corner.lib

# ABSTRACT
# The exact shapes; flow/common/partition_lef.py then blocks the interior below M6 and keeps them along the edges.
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef $views/rob_chan_exact.lef
}
