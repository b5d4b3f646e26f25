source flow/common/libs.tcl
source flow/common/tracks.tcl
source flow/common/scan.tcl

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out $build/rob_chan
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# LIBRARIES AND NETLIST
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$out/synth.v"}]
set vts [netlist_vts $netlist]
read_asap7_lefs $vts
read_asap7_libs $vts
read_verilog $netlist
link_design rob_chan
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/sdc/rob_chan_func.sdc"}]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# SCAN SWAP SIZE
set scan_flops [scan_swap_list {*sync_q1*}]
set growth [scan_swap_growth $scan_flops]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "cells %.1f um2, scan growth %.1f um2 (%.1f%%)" $cell_area $growth [expr {100.0 * $growth / $cell_area}]]

# DIE AND CORE
# The margin is a whole number of sites and rows, so the die corner, rows and tracks share the origin.
set utilization 0.56
set site_width 0.054
set row_height 0.27
set margin 1.08
set core_target [expr {($cell_area + $growth) / $utilization}]
set die_height [expr {(6 * $margin + sqrt(4 * $margin ** 2 + 8 * $core_target)) / 4.0}]
set rows [expr {int(round(($die_height - 2 * $margin) / $row_height))}]
set die_height [expr {$rows * $row_height + 2 * $margin}]
set sites [expr {int(round((2 * $die_height - 2 * $margin) / $site_width))}]
set die_width [expr {$sites * $site_width + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "die %.3f x %.3f um, %d rows of %d sites, %.1f%% of the core" $die_width $die_height $rows $sites \
  [expr {100.0 * ($cell_area + $growth) / ($rows * $row_height * $sites * $site_width)}]]

# TRACKS AND LAYERS
make_asap7_tracks
set_routing_layers -signal M1-M6

# PINS
# South edge, one lane a half: DQ 0 to 3, then lane_rvalid and rclk, then DQ 4 to 7
set pin_pitch [expr {0.048 * floor(($die_width / 2.0 - 4.0) / 66 / 0.048)}]
for {set lane 0} {$lane < 2} {incr lane} {
  set pins {}
  foreach dq {0 1 2 3 mid 4 5 6 7} {
    if {$dq eq "mid"} {
      lappend pins "lane_rvalid\[$lane\]" "rclk\[$lane\]"
      continue
    }
    for {set beat 0} {$beat < 8} {incr beat} {
      lappend pins "lane_rdata\[[expr {64 * $lane + 8 * $beat + $dq}]\]"
    }
  }
  set centre [expr {$die_width / 4.0 * (2 * $lane + 1)}]
  set x0 [expr {$centre - $pin_pitch * ([llength $pins] - 1) / 2.0}]
  set index 0
  foreach pin $pins {
    set x [expr {0.012 + 0.048 * round(($x0 + $index * $pin_pitch - 0.012) / 0.048)}]
    place_pin -pin_name $pin -layer M5 -location [list $x 0] -force_to_die_boundary
    incr index
  }
}

set x [expr {0.012 + 0.048 * round(($die_width / 2.0 - 0.012) / 0.048)}]
place_pin -pin_name core_clk -layer M5 -location [list $x $die_height] -force_to_die_boundary

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}
set_io_pin_constraint -pin_names [port_names {tag_* wr_* chk_* lk_* cfg_* sts_*}] -region top:*
set_io_pin_constraint -pin_names [port_names {core_rst_n scan_* test_mode}] -region left:*
# Pins of 0.5 um: the partition's router meets them below the edge band that route.tcl keeps clear, and
# the top's router meets them from above within it.
set_pin_length -hor_length 0.5 -ver_length 0.5
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

# M6 STRAPS AND SUPPLY PINS
# The grid builder finds no via onto a 32 nm M6 strap, so these straps, their VIA56 pairs and the pins are drawn here.
# VDD and VSS take the two free tracks of one group of three, and the pair repeats every m6_groups groups.
set m6_groups [expr {[info exists ::env(M6_STRAP_GROUPS)] ? $::env(M6_STRAP_GROUPS) : 12}]
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set via56 [$tech findVia VIA56]
set m6_straps 0
set vias 0
foreach name {VDD VSS} track {1 2} {
  set net [$block findNet $name]
  set swire [lindex [$net getSWires] 0]
  set verticals {}
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
      lappend verticals [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  set term [odb::dbBTerm_create $net $name]
  $term setSigType [$net getSigType]
  $term setIoType INOUT
  set pin [odb::dbBPin_create $term]
  lassign [dfi_track_count $margin [expr {$die_height - $margin}]] first last
  for {set group $first} {$group < $last} {incr group $m6_groups} {
    set y [expr {round(($dfi_first + ($group + $track / 3.0) * $dfi_pitch) * $dbu)}]
    set y1 [expr {$y - round($dfi_half_width * $dbu)}]
    set y2 [expr {$y + round($dfi_half_width * $dbu)}]
    if {$y1 < [lindex $verticals 0 1] || $y2 > [lindex $verticals 0 2]} {
      continue
    }
    odb::dbSBox_create $swire $m6 0 $y1 [expr {round($die_width * $dbu)}] $y2 STRIPE
    odb::dbBox_create $pin $m6 0 $y1 [expr {round($die_width * $dbu)}] $y2
    incr m6_straps
    foreach vertical $verticals {
      lassign $vertical x low high
      if {$y < $low || $y > $high} {
        continue
      }
      foreach dx {-30 30} {
        odb::dbSBox_create $swire $via56 [expr {$x + $dx * $dbu / 1000}] $y STRIPE
        incr vias
      }
    }
  }
  $pin setPlacementStatus FIRM
}
puts "M6 supply straps: $m6_straps, M5-M6 vias: $vias"

# DFI TRACKS
puts "reserved M6 tracks: [block_dfi_tracks 0 0 $die_width $die_height]"

# SCAN FLOPS
# The swap replaces instances that the SDC's exceptions name; this session times nothing more, and the next reads the SDC afresh.
suppress_message STA 3294
swap_scan_flops $scan_flops
global_connect

# SAVE
write_db $out/floorplan.odb
write_def $out/floorplan.def
