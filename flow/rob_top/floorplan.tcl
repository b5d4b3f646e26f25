source flow/common/libs.tcl
source flow/common/tracks.tcl
source flow/common/scan.tcl

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out $build/rob_top
set partition $build/rob_chan
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# LIBRARIES AND NETLIST
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$out/synth.v"}]
set vts [netlist_vts $netlist]
read_asap7_lefs $vts [list $build/sram/fakeregfile_128x64.lef $partition/rob_chan.lef]
read_asap7_libs $vts {slow fast} [list $platform/lib/NLDM/fakeregfile_128x64.lib $partition/rob_chan_%CORNER%.lib]
read_verilog $netlist
link_design rob_top
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/sdc/rob_top_func.sdc"}]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_flops [scan_swap_list {*sync_q1*}]

# MACROS BY NAME
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "rob_chan" && [regexp {u_chan_([0-7])$} [$inst getName] -> channel]} {
    dict set partitions $channel $inst
  } elseif {$master eq "fakeregfile_128x64" && [regexp {u_half_([01])[./].*u_(data_[0-7]|rchk|xchk|queue)[./]} [$inst getName] -> half role]} {
    dict set srams $half $role $inst
  }
}
set chan_master [[dict get $partitions 0] getMaster]
set chan_width [expr {double([$chan_master getWidth]) / $dbu}]
set chan_height [expr {double([$chan_master getHeight]) / $dbu}]
set sram_master [[dict get $srams 0 queue] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# DIE AND CORE
# Partitions and SRAMs sit on a 0.192 um grid, where the M5, M6 and M7 tracks of both levels meet.
set grid 0.192
proc snap {value} {
  global grid
  return [expr {$grid * round($value / $grid)}]
}
set gap [snap 10.0]
set side_margin [snap 14.0]
set south_margin [snap 2.0]
# The band between the partitions and the SRAMs carries every partition's and SRAM's pins and the halves'
# logic between them. Its horizontal layers overflowed over partitions 2 and 5 on 2,407 gcell edges at 40 um
# and on 404 at 56 um, with routability-driven placement.
set band 68.0
set logic 40.0
set north_margin 2.0
set die_width [snap [expr {2 * $side_margin + 8 * $chan_width + 7 * $gap}]]
set die_height [expr {0.27 * ceil(($south_margin + $chan_height + $band + $sram_height + $logic + $north_margin) / 0.27)}]
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "die %.3f x %.3f um, partitions %.3f x %.3f um, %.3f um apart" $die_width $die_height $chan_width $chan_height $gap]

make_asap7_tracks
set_routing_layers -signal M1-M7

# PARTITIONS
# One row along the south edge, channel 0 at the west
dict for {channel inst} $partitions {
  set x [snap [expr {$side_margin + $channel * ($chan_width + $gap)}]]
  place_macro -macro_name [$inst getName] -location [list $x $south_margin] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# SRAMS
# Unturned, with their pins on the west edge on M4 tracks; eleven spread evenly over each half. Turned so
# that the pins faced the band, the pins' M4 via enclosures, 96 nm apart along the edge, broke spacing with
# each other, and M4 could not reach them in its own direction.
set sram_y [expr {$south_margin + $chan_height + $band}]
set order {data_0 data_1 data_2 data_3 rchk xchk queue data_4 data_5 data_6 data_7}
for {set half 0} {$half < 2} {incr half} {
  set west [expr {[lindex [[dict get $partitions [expr {4 * $half}]] getLocation] 0] / double($dbu)}]
  set east [expr {[lindex [[dict get $partitions [expr {4 * $half + 3}]] getLocation] 0] / double($dbu) + $chan_width}]
  set pitch [expr {($east - $west) / [llength $order]}]
  set slot 0
  foreach role $order {
    set inst [dict get $srams $half $role]
    set x [snap [expr {$west + ($slot + 0.5) * $pitch - $sram_width / 2}]]
    place_macro -macro_name [$inst getName] -location [list $x [snap $sram_y]] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    incr slot
  }
}

# KEEP-OUTS
set sram_halo 2.0
set chan_halo 1.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set halo [expr {[[$inst getMaster] getName] eq "rob_chan" ? $chan_halo : $sram_halo}]
  set box [$inst getBBox]
  set x1 [expr {max(0.0, [$box xMin] / double($dbu) - $halo)}]
  set y1 [expr {max(0.0, [$box yMin] / double($dbu) - $halo)}]
  set x2 [expr {min($die_width, [$box xMax] / double($dbu) + $halo)}]
  set y2 [expr {min($die_height, [$box yMax] / double($dbu) + $halo)}]
  create_blockage -region [list $x1 $y1 $x2 $y2]
}

# DFI TRACKS
# Over each partition the top leaves the same M6 tracks free as the partition does
set reserved 0
dict for {channel inst} $partitions {
  set box [$inst getBBox]
  set reserved [expr {$reserved + [block_dfi_tracks [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]}]
}
puts "reserved M6 tracks: $reserved"

# PINS
# Lane ports right below the partition pin that each one feeds
foreach term [$block getBTerms] {
  if {![regexp {^(lane_rdata|lane_rvalid|rclk)\[} [$term getName]]} {
    continue
  }
  foreach iterm [[$term getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "rob_chan"} {
      set box [$iterm getBBox]
      place_pin -pin_name [$term getName] -layer M5 -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] 0] -force_to_die_boundary
    }
  }
}

# Read data word w above data macro w of its half
for {set half 0} {$half < 2} {incr half} {
  for {set word 0} {$word < 8} {incr word} {
    set box [[dict get $srams $half data_$word] getBBox]
    set x0 [expr {[$box xMin] / double($dbu) + 0.5}]
    set step [expr {($sram_width - 1.0) / 64}]
    for {set bit 0} {$bit < 64} {incr bit} {
      set x [expr {0.012 + 0.048 * round(($x0 + $bit * $step - 0.012) / 0.048)}]
      place_pin -pin_name "axi${half}_rdata\[[expr {64 * $word + $bit}]\]" -layer M5 -location [list $x $die_height] -force_to_die_boundary
    }
  }
}

set middle [expr {$die_width / 2.0}]
place_pin -pin_name core_clk -layer M5 -location [list [expr {0.012 + 0.048 * round(($middle - 0.012) / 0.048)}] $die_height] -force_to_die_boundary

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {![string match *_rdata* $name] || [string match lane_* $name]} {
      lappend names $name
    }
  }
  return $names
}
set_io_pin_constraint -pin_names [port_names sched_*] -region top:[expr {$middle - 60}]-[expr {$middle + 60}]
for {set half 0} {$half < 2} {incr half} {
  set west [expr {[[[dict get $srams $half rchk] getBBox] xMin] / double($dbu)}]
  set east [expr {[[[dict get $srams $half queue] getBBox] xMax] / double($dbu)}]
  set_io_pin_constraint -pin_names [port_names axi${half}_*] -region top:$west-$east
}
set_io_pin_constraint -pin_names [port_names {apb_* core_rst_n scan_* test_mode}] -region left:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0

# TAPS
# Row pieces under 14 um between macros take no tap, so they are dropped. Rows stop two rows short of
# the SRAM grids' halo, so that the last rail still meets an M5 strap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $sram_halo -halo_width_y [expr {$sram_halo + 0.54}] -row_min_width 14

# POWER GRID
# Two M9 straps of each rail run under each 16 um bump pad, 4 um either side of the 50 um bump column, VSS
# 25 um east of VDD (a third between them, asked for in a trial, was not drawn). M8, which no signal uses, has
# a pair every 10 um at the layer's widest 2 um.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 runs to the die's edges: cut back to the partitions' lowest M6 strap, a stripe's end met the via there
# in an L. M8's straps need 1 um between them where they run side by side.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 10.0 -offset 5.0
foreach shift {-4.0 4.0} {
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset [expr {25.0 + $shift - $margin}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Via spacing above M6 needs wider cut pitches than the grid builder takes by default.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions are joined on their M6 supply pins from the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells rob_chan -halo $chan_halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# SRAM supply pins run east-west on M4; M5 straps cross them, M6 straps cross those, and two pairs of M7
# straps of their own take them to the M8 straps. The core's M7 pairs stand 10.8 um apart, wider than a
# macro, and four SRAMs that no VDD strap crossed dropped 100 mV.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo $sram_halo
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.6
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8}
pdngen

# SCAN FLOPS
# The swap replaces instances that the SDC's exceptions name; this session times nothing more, and the next reads the SDC afresh.
suppress_message STA 3294
swap_scan_flops $scan_flops
global_connect

# SAVE
write_db $out/floorplan.odb
write_def $out/floorplan.def
