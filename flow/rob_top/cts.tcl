source flow/common/libs.tcl
source flow/common/clock_report.tcl

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out $build/rob_top
set partition $build/rob_chan
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# LIBRARIES AND PLACEMENT
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$out/synth.v"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/sdc/rob_top_func.sdc"}]
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "flow/sdc/rob_top_shift.sdc"}]
set vts [netlist_vts $netlist]
set macro_views [list $platform/lib/NLDM/fakeregfile_128x64.lib $partition/rob_chan_%CORNER%.lib]
read_asap7_libs $vts {slow fast} $macro_views
read_db $out/place.odb
set_mode func
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_slow_corner_derates

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# CLOCK MUXES
# The core_clk mux goes beside its port at the middle of the north edge, and the APB mux next to it, so that
# in the shift mode scan_clk reaches both from one buffer.
set muxes_of {}
set mux_pins {}
foreach port {core_clk apb_clk} {
  set muxes {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "rob_chan"} {
      lappend muxes [$iterm getInst]
    }
  }
  set muxes [lsort -unique $muxes]
  if {[llength $muxes] != 1} {
    error "$port drives [llength $muxes] cells besides the partitions, expected its clock mux alone"
  }
  dict set muxes_of $port [lindex $muxes 0]
  foreach iterm [[lindex $muxes 0] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $port} {
      dict lappend mux_pins $port [[$iterm getMTerm] getName]
    }
  }
}
set core_mux [dict get $muxes_of core_clk]
set apb_mux [dict get $muxes_of apb_clk]
set pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set mux_x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$core_mux getMaster] getWidth] / 2}]
set mux_y [expr {[$core yMax] - [[$core_mux getMaster] getHeight]}]
$core_mux setLocation $mux_x $mux_y
$apb_mux setLocation [expr {$mux_x - [[$apb_mux getMaster] getWidth] - $dbu}] $mux_y
puts [format "clock muxes at %.2f %.2f um" [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]]

# SCAN CLOCK
# Placement buffered scan_clk as a signal. Those buffers go, one buffer beside the muxes drives both muxes'
# scan_clk pins, and the repairs buffer the rest of the net to the partitions.
proc tree_nets {root} {
  set nets [list $root]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && ![dict exists $found [[$output getNet] getName]]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict values $found]
}

set scan_net [[$block findBTerm scan_clk] getNet]
set scan_loads {}
foreach net [tree_nets $scan_net] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend scan_loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
    }
  }
}
set removed 0
set buffers_to_remove {}
foreach net [tree_nets $scan_net] {
  if {[$net getName] eq [$scan_net getName]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  foreach load $scan_loads {
    lassign $load inst_name pin_name net_name
    if {$net_name eq [$net getName]} {
      disconnect_pin $net_name [get_pins "$inst_name/$pin_name"]
      connect_pin [$scan_net getName] [get_pins "$inst_name/$pin_name"]
    }
  }
  lappend buffers_to_remove [list $buffer $net]
}
foreach entry $buffers_to_remove {
  lassign $entry buffer net
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      disconnect_pin [[$iterm getNet] getName] [get_pins "[$buffer getName]/[[$iterm getMTerm] getName]"]
    }
  }
  delete_instance [get_cells [$buffer getName]]
  delete_net [get_nets [$net getName]]
  incr removed
}
set mux_scan_pins {}
foreach mux [list $core_mux $apb_mux] {
  foreach iterm [$mux getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq [$scan_net getName]} {
      lappend mux_scan_pins [get_pins "[$mux getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
set scan_buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins $mux_scan_pins \
  -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu - 1.0}]] \
  -buffer_name scan_clk_muxes -net_name scan_clk_muxes]
set scan_buffers [list $scan_buffer]
puts "scan_clk: $removed placement buffers removed, [llength $mux_scan_pins] mux pins on [get_full_name $scan_buffer]"

# The rest of scan_clk is a trunk of buffers in the band above the partitions, from the west port eastwards,
# with a buffer in the channel beside each partition's scan_clk pin and a riser up to the muxes' buffer.
proc pin_location {pin} {
  global dbu
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rob_chan" && [regexp {u_chan_([0-7])$} [$inst getName] -> channel]} {
    dict set partitions $channel $inst
  }
}
set trunk_y [expr {[[[dict get $partitions 0] getBBox] yMax] / double($dbu) + 6.0}]
set drops {}
dict for {channel inst} $partitions {
  set pin [get_pins "[$inst getName]/scan_clk"]
  lassign [pin_location $pin] x y
  set drop [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins $pin -location [list [expr {$x - 3.0}] $y] \
    -buffer_name scan_clk_drop -net_name scan_clk_drop]
  dict set drops $channel [list $drop $x]
  lappend scan_buffers $drop
}
lassign [pin_location [get_pins [get_full_name $scan_buffer]/A]] riser_x riser_y
set riser [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins [get_full_name $scan_buffer]/A] \
  -location [list $riser_x [expr {($riser_y + $trunk_y) / 2}]] -buffer_name scan_clk_riser -net_name scan_clk_riser]
lappend scan_buffers $riser
set previous {}
for {set channel 7} {$channel >= 1} {incr channel -1} {
  lassign [dict get $drops $channel] drop x
  set loads [list [get_pins [get_full_name $drop]/A]]
  if {$previous ne ""} {
    lappend loads [get_pins [get_full_name $previous]/A]
  }
  if {$riser_x >= $x && ($channel == 7 || $riser_x < [lindex [dict get $drops [expr {$channel + 1}]] 1])} {
    lappend loads [get_pins [get_full_name $riser]/A]
  }
  set previous [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $loads -location [list [expr {$x - 5.0}] $trunk_y] \
    -buffer_name scan_clk_trunk -net_name scan_clk_trunk]
  lappend scan_buffers $previous
}
set port_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set entry [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets [$scan_net getName]] \
  -location [list [expr {[$core xMin] / double($dbu) + 1.0}] [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]] \
  -buffer_name scan_clk_entry -net_name scan_clk_entry]
lappend scan_buffers $entry
foreach buffer $scan_buffers {
  [$block findNet [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]] setSigType CLOCK
}
set_dont_touch $scan_buffers
puts "scan_clk: [llength $scan_buffers] buffers, trunk at y = [format %.2f $trunk_y] um"
detailed_placement

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks an SRAM well before the registers
# around it. The SRAMs' clock pins leave the tree for the build and then join the leaf net nearest to them.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name in {wclk rclk}} {
      lappend sram_clock_pins [list [$inst getName] $name [[$iterm getNet] getName]]
      disconnect_pin [[$iterm getNet] getName] [get_pins "[$inst getName]/$name"]
    }
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"

# CLOCK WIRES
# The platform prices clock wire at 51 ohm/um; the trunks will run on M5 at 19.
set_wire_rc -clock -layer M5

# CLOCK TREES
# The partitions' core_clk pins are sinks with the latency of their own trees, which their views give
# (min and max clock tree path), so the builder reaches them that much earlier than the top's registers.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 16 \
  -max_slew 55 \
  -max_skew 40 \
  -no_gate_clones
set ::clock_tree_built 1

# LANE CLOCKS
# Each rclk port meets its partition's pin alone, right above it. The lane budgets at the partition's pins
# assume no clock delay at the top, so the buffer that the builder put there goes.
for {set lane 0} {$lane < 16} {incr lane} {
  set port_net [[$block findBTerm "rclk\[$lane\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set buffer [$iterm getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set out_net [[$buffer getFirstOutput] getNet]
    set loads {}
    foreach load [$out_net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
    disconnect_pin [$port_net getName] [get_pins "[$buffer getName]/A"]
    disconnect_pin [$out_net getName] [get_pins "[$buffer getName]/Y"]
    foreach load $loads {
      disconnect_pin [$out_net getName] [get_pins $load]
      connect_pin [$port_net getName] [get_pins $load]
    }
    set name [$buffer getName]
    delete_instance [get_cells $name]
    delete_net [get_nets [$out_net getName]]
    puts "rclk\[$lane\]: $name removed, [join $loads] on the port"
    break
  }
}

# ONE NET INTO EACH MUX
# The hazard-free mux takes its functional clock on two pins, which the builder fed from two leaf buffers;
# their different delays became 40 ps of false skew between early and late arrival. Both pins now share one net.
dict for {port mux} $muxes_of {
  set pins [dict get $mux_pins $port]
  set first [[$mux findITerm [lindex $pins 0]] getNet]
  foreach pin [lrange $pins 1 end] {
    set old [[$mux findITerm $pin] getNet]
    if {[$old getName] eq [$first getName]} {
      continue
    }
    disconnect_pin [$old getName] [get_pins "[$mux getName]/$pin"]
    connect_pin [$first getName] [get_pins "[$mux getName]/$pin"]
    set loads 0
    foreach iterm [$old getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        disconnect_pin [$old getName] [get_pins "[$driver getName]/[[$iterm getMTerm] getName]"]
        set input [[$driver findITerm A] getNet]
        disconnect_pin [$input getName] [get_pins "[$driver getName]/A"]
        delete_instance [get_cells [$driver getName]]
      }
      delete_net [get_nets [$old getName]]
    }
    puts "[$mux getName]/$pin joins [$first getName]"
  }
}

# SRAM CLOCK BUFFERS
# Each SRAM gets a buffer of its own beside its clock pins, fed from its own tree near the nearest leaf buffer,
# without loading the registers' leaf net.
proc leaf_drivers {nets} {
  set drivers {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getType] eq "CORE"} {
        set driver {}
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
          }
        }
        if {$driver ne ""} {
          lappend drivers $driver
        }
        break
      }
    }
  }
  return $drivers
}

set sram_clock_buffers {}
set by_sram {}
set roots {}
foreach entry $sram_clock_pins {
  lassign $entry inst_name pin_name old_net
  dict lappend by_sram $inst_name $pin_name
  dict set roots $inst_name $old_net
}
set drivers_of {}
set index 0
dict for {inst_name pin_names} $by_sram {
  set root [dict get $roots $inst_name]
  if {![dict exists $drivers_of $root]} {
    dict set drivers_of $root [leaf_drivers [tree_nets [$block findNet $root]]]
  }
  set inst [$block findInst $inst_name]
  set box [[$inst findITerm [lindex $pin_names 0]] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance 1e30
  foreach driver [dict get $drivers_of $root] {
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $driver
    }
  }
  # One level above the leaf's feed: the SRAM's 50 ps hold on every input otherwise took up to eight hold
  # buffers on the check-word drain, whose far partitions then missed setup; its read paths gain the same.
  set feed_net [[$best findITerm A] getNet]
  foreach candidate [$feed_net getITerms] {
    if {[$candidate isOutputSignal] && [string match BUF* [[[$candidate getInst] getMaster] getName]]} {
      set feed_net [[[$candidate getInst] findITerm A] getNet]
    }
  }
  set feed [$feed_net getName]
  set name sram_clk_buf_$index
  make_instance $name BUFx6f_ASAP7_75t_SL
  make_net sram_clk_$index
  connect_pin $feed $name/A
  connect_pin sram_clk_$index $name/Y
  foreach pin_name $pin_names {
    connect_pin sram_clk_$index [get_pins "$inst_name/$pin_name"]
  }
  [$block findNet sram_clk_$index] setSigType CLOCK
  set buffer [$block findInst $name]
  set halo [expr {round(2.5 * $dbu)}]
  $buffer setLocation [expr {$px - [[$buffer getMaster] getWidth] / 2}] [expr {[$box yMin] - $halo - [[$buffer getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
  lappend sram_clock_buffers $name
  puts [format "%s: %s fed from %s, whose leaf buffer is %.1f um away" $inst_name $name $feed [expr {double($best_distance) / $dbu}]]
  incr index
}
detailed_placement
set_dont_touch [get_cells $sram_clock_buffers]

# BALANCE ACROSS LEVELS
# The builder balances the partitions' pins by their views' latency on the port's tree, but not the top's
# registers behind the clock mux. Buffers between a mux and the root of its tree delay that tree until the
# centre of its registers' arrivals is within 10 ps of the target.
read_sdc $sdc
set_propagated_clock [all_clocks]
set_slow_corner_derates
estimate_parasitics -placement

proc register_centre {clock scene} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[is_clock_gate $inst] || [get_property [get_cells [get_full_name $inst]] ref_name] in {rob_chan fakeregfile_128x64}} {
      continue
    }
    set found [mean_pin_arrival $pin $scene]
    if {[dict exists $found $clock]} {
      lappend arrivals [dict get $found $clock]
    }
  }
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
}

proc delay_tree {mux name measure target} {
  global dbu
  set block [ord::get_db_block]
  set net [[$mux getFirstOutput] getNet]
  lassign [$mux getLocation] x y
  set buffers {}
  for {set round 0} {$round < 24} {incr round} {
    set centre [uplevel #0 $measure]
    set goal [uplevel #0 $target]
    puts [format "%s round %d: centre %.1f ps, target %.1f ps" $name $round $centre $goal]
    if {$goal - $centre < 10.0} {
      break
    }
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets [$net getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ${name}_delay -net_name ${name}_delay]
    [$block findNet [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]] setSigType CLOCK
    lappend buffers $buffer
    estimate_parasitics -placement
  }
  return $buffers
}

proc register_centre_of_tree {mux scene} {
  set arrivals {}
  foreach net [tree_nets [[$mux getFirstOutput] getNet]] {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] getType] ne "CORE"} {
        continue
      }
      set found [mean_pin_arrival [get_pins "[[$iterm getInst] getName]/CLK"] $scene]
      if {[dict size $found]} {
        lappend arrivals [lindex [dict values $found] 0]
      }
    }
  }
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
}

proc partitions_centre {} {
  set spans [dict get [partition_clock_spans slow core_clk 1] core_clk partitions]
  return [expr {([lindex $spans 0] + [lindex $spans 1]) / 2.0}]
}
set delay_buffers [delay_tree [dict get $muxes_of core_clk] core_clk {register_centre core_clk slow} {partitions_centre}]

# The other way round: where the top's registers, with no delay behind the mux, centre later than a partition's
# (trial T21: 521.7 against 487.3 ps, after the partition's own trees had become 20 ps shorter), that
# partition's core_clk pin is fed through a chain of buffers, one more a round, until it centres within 10 ps.
proc core_clk_centres {} {
  global partition
  set paths [view_clock_tree_paths $partition/rob_chan_slow.lib]
  set index [dict get $paths core_clk slews]
  set centres {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rob_chan" *] -filter "lib_pin_name == core_clk"] {
    set arrival [dict get [mean_pin_arrival $pin slow] core_clk]
    set slew [get_property $pin slew_max]
    set first [table_value $index [dict get $paths core_clk min] $slew]
    set last [table_value $index [dict get $paths core_clk max] $slew]
    dict set centres [get_full_name $pin] [expr {$arrival + ($first + $last) / 2.0}]
  }
  return $centres
}
for {set round 0} {$round < 24} {incr round} {
  set top_centre [register_centre core_clk slow]
  set centres [core_clk_centres]
  set behind [dict filter $centres script {name centre} {expr {$top_centre - $centre >= 10.0}}]
  puts [format "core_clk round %d: the top's registers centre at %.1f ps, the partitions' at %s" $round $top_centre \
    [join [lmap {name centre} $centres {format %.1f $centre}] " "]]
  if {![dict size $behind]} {
    break
  }
  dict for {name centre} $behind {
    set input [get_pins $name]
    lassign [pin_location $input] x y
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $input -location [list $x [expr {$y + 1.0}]] \
      -buffer_name core_clk_pin_delay -net_name core_clk_pin_delay]
    [$block findNet [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]] setSigType CLOCK
    lappend delay_buffers $buffer
  }
  estimate_parasitics -placement
}

# SHIFT MODE
read_second_mode shift $vts $shift_sdc func $macro_views
set scenes {slow fast shift_slow shift_fast}
estimate_parasitics -placement

# In the shift mode scan_clk drives both the core and the APB trees, and the APB tree's 80 registers would
# otherwise be clocked 200 ps ahead of the rest; in the functional mode apb_clk has only crossings to core_clk.
set apb_mux [dict get $muxes_of apb_clk]
set core_mux [dict get $muxes_of core_clk]
lappend delay_buffers {*}[delay_tree $apb_mux apb_clk {register_centre_of_tree $apb_mux shift_slow} \
  {register_centre_of_tree $core_mux shift_slow}]

# The partitions take scan_clk from the trunk at their own pins, while the top's registers get it through the
# clock muxes and the core tree: the partitions' registers were clocked about 250 ps earlier, so every chain
# from a partition into the band missed hold by up to 390 ps in the shift mode, and the repair's buffers sat on
# functional paths as well (rready to the R channels' output registers). Each partition's drop buffer is fed
# through a chain of buffers, one more a round, until that partition's registers centre on the top's.
proc scan_clk_centres {} {
  global partition core_mux
  set paths [view_clock_tree_paths $partition/rob_chan_slow.lib]
  set index [dict get $paths scan_clk slews]
  set centres {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rob_chan" *] -filter "lib_pin_name == scan_clk"] {
    set arrival [dict get [mean_pin_arrival $pin shift_slow] scan_clk]
    set slew [get_property $pin slew_max]
    set first [table_value $index [dict get $paths scan_clk min] $slew]
    set last [table_value $index [dict get $paths scan_clk max] $slew]
    dict set centres [get_full_name [get_cells -of_objects $pin]] [expr {$arrival + ($first + $last) / 2.0}]
  }
  return [list [register_centre_of_tree $core_mux shift_slow] $centres]
}
set drop_of {}
dict for {channel entry} $drops {
  dict set drop_of u_chan_$channel [lindex $entry 0]
}
unset_dont_touch [dict values $drop_of]
# The trunk reaches the partitions one after another from the west port, so each drop gets its own chain,
# of SLVT buffers like the trees, so that it keeps step with them from SS to FF.
for {set round 0} {$round < 40} {incr round} {
  lassign [scan_clk_centres] top_centre centres
  set behind [dict filter $centres script {name centre} {expr {$top_centre - $centre >= 15.0}}]
  puts [format "scan_clk round %d: the top's registers centre at %.1f ps, the partitions' at %s" $round $top_centre \
    [join [lmap {name centre} $centres {format %.1f $centre}] " "]]
  if {![dict size $behind]} {
    break
  }
  dict for {name centre} $behind {
    set input [get_pins [get_full_name [dict get $drop_of $name]]/A]
    lassign [pin_location $input] x y
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $input -location [list [expr {$x - 1.0}] $y] \
      -buffer_name scan_clk_delay -net_name scan_clk_delay]
    [$block findNet [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]] setSigType CLOCK
    lappend delay_buffers $buffer
  }
  estimate_parasitics -placement
}
set drop_buffers [dict values $drop_of]
set_dont_touch $drop_buffers
detailed_placement
set_dont_touch $delay_buffers

# The bare tree is kept for a look at it
write_db $out/cts_tree.odb

puts "after the tree:"
report_corner_slacks $scenes
report_clock_tree {core_clk apb_clk} slow
report_partition_clocks slow

# REPAIR
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_corner_slacks $scenes
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded > $out/cts_timing.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded >> $out/cts_timing.rpt
report_checks -scenes {shift_slow shift_fast} -path_delay min -group_path_count 5 -format full_clock_expanded >> $out/cts_timing.rpt
report_clock_tree {core_clk apb_clk} slow
report_partition_clocks slow
report_partition_clocks fast
lassign [scan_clk_centres] top_centre centres
puts [format "scan_clk at shift_slow: the top's registers centre at %.1f ps, the partitions' at %s" $top_centre \
  [join [lmap {name centre} $centres {format %.1f $centre}] " "]]
report_design_area

# SAVE
write_db $out/cts.odb
write_def $out/cts.def
