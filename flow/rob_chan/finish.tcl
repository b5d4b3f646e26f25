source flow/common/libs.tcl
source flow/common/clock_report.tcl

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out $build/rob_chan
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$out/synth.v"}]
set rules $platform/rcx_patterns.rules

# PARTITION VIEWS
# With VIEW_CORNER set, the session writes that corner's timing view from the finished partition and stops;
# one corner a session, so that no other corner's clock-to-output leaks into the view.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  read_asap7_libs [netlist_vts $netlist] [list $corner]
  read_db $out/final.odb
  set ::clock_tree_built 1
  read_sdc $out/views.sdc
  set_propagated_clock [all_clocks]
  read_spef $out/final.spef
  write_timing_model -corner $corner -library_name rob_chan_$corner -cell_name rob_chan $out/rob_chan_$corner.lib

  # Every layer that the partition routes on is blocked whole, so the top stays off M1 to M6.
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/rob_chan.lef
  }
  exit
}

# LIBRARIES AND ROUTED DESIGN
read_asap7_libs [netlist_vts $netlist]
read_db $out/route.odb
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/sdc/rob_chan_func.sdc"}]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_slow_corner_derates

# FILLERS
# Fillers of each threshold, to continue the implant of their neighbours. Decap cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# SAVE
# Written ahead of extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# EXTRACTION
# ASAP7 has one set of rules; each corner reads the same parasitics on its own.
extract_parasitics -ext_model_file $rules
write_spef $out/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/final.spef
}

# REPORTS
report_corner_slacks {slow fast}
report_clock_tree {core_clk rclk_0 rclk_1} slow
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded > $out/final_timing.rpt
report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded >> $out/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 1
report_design_area

# GDS
exec klayout -zz -rd def_file=$out/final.def -rd gds_file=$out/final.gds -r flow/common/merge_gds.py >@ stdout 2>@ stderr
