source flow/common/libs.tcl
source flow/common/clock_report.tcl

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out $build/rob_top
set partition $build/rob_chan
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$out/synth.v"}]

# LIBRARIES AND ROUTED DESIGN
set sram_view $platform/lib/NLDM/fakeregfile_128x64.lib
read_asap7_libs [netlist_vts $netlist] {slow fast} [list $sram_view $partition/rob_chan_%CORNER%.lib]
read_db $out/slew_eco.odb
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/sdc/rob_top_func.sdc"}]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_slow_corner_derates

# FILLERS
# Decoupling cells first, then fillers, each taking the implant of its left neighbour. Most of the top's rows
# are empty: with fillers of one and two sites alone they took 4.56 million instances, and the database
# 1.3 GB. The top routes from M2 up, so nothing of the router's lies on M1 beside a cell but its via pads,
# which stay inside their pins.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# SAVE
# Written ahead of extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# EXTRACTION
# A routed layout with shorts cannot be extracted. The GDS is still written, for a look and for the sign-off
# run, and the stage fails at its end; the reports then use global-route estimates.
set extracted [expr {![catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} fault]}]
if {$extracted} {
  write_spef $out/final.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $out/final.spef
  }
} else {
  puts "extraction failed: $fault"
  estimate_parasitics -placement
}

# REPORTS
report_corner_slacks {slow fast}
report_clock_tree {core_clk apb_clk} slow
report_partition_clocks slow
report_partition_clocks fast
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded > $out/final_timing.rpt
report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded >> $out/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# STATIC IR DROP
# Bumps 50 um apart on each rail, each a 16 um pad over its M9 strap; the platform leaves M8 and M9 without
# resistance, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_power_activity -input -activity 0.2

# The partitions' views carry no power, so each copy takes the partition's power on the workload from the sign-off
# record at its supply pins, as the sign-off's analysis does.
set chan_power ""
set record [open runs/signoff.csv]
foreach line [split [read $record] "\n"] {
  if {[regexp {^rob_chan,power_mw,([0-9.]+)$} $line -> chan_power]} {
    break
  }
}
close $record
if {$chan_power eq ""} {
  error "runs/signoff.csv has no power_mw of rob_chan"
}
puts "partition power from the record: $chan_power mW"
foreach chan [get_cells -filter "ref_name == rob_chan" *] {
  set_pdnsim_inst_power -inst [get_full_name $chan] -power [expr {$chan_power * 1e-3}] -corner slow
}
analyze_power_grid -net VDD -corner slow -vsrc $out/bumps_VDD.vsrc
analyze_power_grid -net VSS -corner slow -vsrc $out/bumps_VSS.vsrc

# GDS
# The partitions' own layouts replace their abstracts; the SRAM model has no layout and stays a black box.
set ::env(MERGE_LEFS) "$build/sram/fakeregfile_128x64.lef $partition/rob_chan.lef"
set ::env(MERGE_GDS) $partition/final.gds
set ::env(MERGE_EMPTY) fakeregfile_128x64
exec klayout -zz -rd def_file=$out/final.def -rd gds_file=$out/final.gds -r flow/common/merge_gds.py >@ stdout 2>@ stderr

if {!$extracted} {
  error "the routed top has faults that stop extraction; final.gds is written, see the detailed route's report"
}
