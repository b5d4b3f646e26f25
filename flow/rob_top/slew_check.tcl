source flow/common/libs.tcl
source flow/common/limits.tcl

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out $build/rob_top
set partition $build/rob_chan
set mode $::env(SLEW_MODE)

# ECO RESULT WITH ITS EXTRACTION
read_asap7_libs [netlist_vts $out/eco.v] {slow} [list $platform/lib/NLDM/fakeregfile_128x64.lib $partition/rob_chan_%CORNER%.lib]
read_verilog $out/eco.v
link_design rob_top
read_spef $out/eco.spef
set ::clock_tree_built 1
read_sdc flow/sdc/rob_top_$mode.sdc
set_propagated_clock [all_clocks]

# NETS OVER A LIMIT
# 270 ps on every pin, as this flow's repairs work to, besides each pin's own limit.
set_max_transition $::limit_slew_ps [current_design]
set nets [limit_violator_nets $out/slew_check_$mode.rpt]
set file [open $out/slew_nets_$mode.txt w]
foreach net $nets {
  puts $file $net
}
close $file
puts "$mode: [llength $nets] nets over a slew or load limit of the open timer at SS"
