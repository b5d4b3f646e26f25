source flow/common/libs.tcl
source flow/common/scan.tcl

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out $build/rob_top
set partition $build/rob_chan
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# LIBRARIES AND FLOORPLAN
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$out/synth.v"}]
read_asap7_libs [netlist_vts $netlist] {slow fast} [list $platform/lib/NLDM/fakeregfile_128x64.lib $partition/rob_chan_%CORNER%.lib]
read_db $out/floorplan.odb
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/sdc/rob_top_func.sdc"}]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set_routing_layers -signal M1-M7
set_slow_corner_derates

# The SRAM has a typical view only, so its delays are taken 10% slower.
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.6

# SCAN CHAINS
# The partitions' chains already pass through their own scan ports in the netlist.
stitch_scan_chains {{0 core_clk} {1 apb_clk}} $out/chains.txt 4.0
buffer_scan_enable 24
global_connect

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design

# The last misses are broadcasts behind late inputs (rready to the read-data
# registers, the lookup slot to the partitions): rebuffer and resize them now.
repair_timing -setup
detailed_placement
improve_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} > $out/place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -format end >> $out/place_timing.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# Bumps 50 um apart on each rail, VSS offset by half a pitch both ways, each a 16 um pad over its straps
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
foreach net {VDD VSS} offset {25.0 50.0} volts {0.63 0.0} {
  set file [open $out/bumps_$net.vsrc w]
  for {set x $offset} {$x < [$die xMax] / double($dbu) - 8} {set x [expr {$x + 50}]} {
    for {set y [expr {$offset - 25}]} {$y < [$die yMax] / double($dbu) - 8} {set y [expr {$y + 50}]} {
      if {$y > 8} {
        puts $file "$x, $y, 16, $volts"
      }
    }
  }
  close $file
}
set_power_activity -input -activity 0.2

# The platform leaves M8 and M9 without resistance, which stops the drop analysis; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
analyze_power_grid -net VDD -corner slow -vsrc $out/bumps_VDD.vsrc
analyze_power_grid -net VSS -corner slow -vsrc $out/bumps_VSS.vsrc

# SAVE
write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v

# CONGESTION
global_route -allow_congestion -congestion_report_file $out/place_congestion.rpt
