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

# GLOBAL PLACEMENT
# BAND DENSITY
# With a 68 um band the horizontal layers still overflowed on 136 gcell edges where the halves' logic packs
# densest, at their centres. Placement in the band is held to half its area, so that the logic spreads along it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_low 1e9
set band_high 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    rob_chan {
      set band_low [expr {min($band_low, [$box yMax] / double($dbu) + 1.0)}]
    }
    fakeregfile_128x64 {
      set band_high [expr {max($band_high, [$box yMin] / double($dbu) - 2.0)}]
    }
  }
}
set core [$block getCoreArea]
set band_blockage [create_blockage -region [list [expr {[$core xMin] / double($dbu)}] $band_low [expr {[$core xMax] / double($dbu)}] $band_high] -max_density 50]
puts [format "band from %.2f to %.2f um held to 50%% density" $band_low $band_high]

# Routability-driven: the halves' logic packed over partitions 2 and 5 and overflowed the band's horizontal layers.
global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.85 -density 0.6

# The band's density cap has done its work once the cells are spread; the taps under it would fail the placement check.
odb::dbBlockage_destroy $band_blockage

# REGISTERS AT THE PARTITIONS' PINS
# The partitions take the beat offsets and their reset within 250 ps of the bound at their pins, so each
# register that drives such a pin, and the few gates behind it, go right beside the pin. Nets with over 40
# loads (test_mode) are not followed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_cone {net depth} {
  set cone {}
  if {[llength [$net getITerms]] > 40} {
    return $cone
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[[$driver getMaster] isBlock]} {
      continue
    }
    lappend cone $driver
    # Buffers and inverters that the timing-driven placement adds cost no depth.
    set through [regexp {^(BUF|INV)} [[$driver getMaster] getName]]
    if {[[$driver getMaster] isSequential] || ($depth == 0 && !$through)} {
      continue
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend cone {*}[driver_cone [$input getNet] [expr {$through ? $depth : $depth - 1}]]
      }
    }
  }
  return $cone
}

set pinned {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rob_chan"} {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![regexp {^(cfg_offset|core_rst_n|cfg_phase)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= [$outline xMin]} {
      set x [expr {[$outline xMin] - round(3.0 * $dbu)}]
    } elseif {$x >= [$outline xMax]} {
      set x [expr {[$outline xMax] + round(2.0 * $dbu)}]
    } else {
      set y [expr {[$outline yMax] + round(2.0 * $dbu)}]
    }
    foreach cell [driver_cone [$iterm getNet] 3] {
      $cell setLocation $x $y
      lappend pinned $cell
    }
  }
}
set pinned [lsort -unique [lmap cell $pinned {$cell getName}]]
set pinned_registers [llength [lmap name $pinned {expr {[[[$block findInst $name] getMaster] isSequential] ? $name : [continue]}}]]
puts "cells moved beside partition pins: [llength $pinned], $pinned_registers of them registers"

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

# The wire-length improvement would pull the pinned cells back towards their sources.
# Repairs may have removed some of them.
set pinned [lmap name $pinned {expr {[$block findInst $name] eq "NULL" ? [continue] : [$block findInst $name]}}]
foreach cell $pinned {
  $cell setPlacementStatus FIRM
}
improve_placement
foreach cell $pinned {
  $cell setPlacementStatus PLACED
}
check_placement

# REPORTS
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} > $out/place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -format end >> $out/place_timing.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# Bumps 50 um apart on each rail, over the M9 straps (VDD at multiples of 50 um, VSS half a pitch off both ways), each a 16 um pad
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
foreach net {VDD VSS} offset {50.0 25.0} volts {0.63 0.0} {
  set file [open $out/bumps_$net.vsrc w]
  for {set x $offset} {$x <= [$die xMax] / double($dbu) - 8} {set x [expr {$x + 50}]} {
    for {set y $offset} {$y <= [$die yMax] / double($dbu) - 8} {set y [expr {$y + 50}]} {
      if {$y >= 8} {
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
