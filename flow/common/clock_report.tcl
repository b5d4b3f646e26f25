# Mean of early and late arrival at a pin for one corner, as signoff's at_mean_arrival takes it
proc mean_pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\((\S+) \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
      dict set found $clock [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

# Clock gates drive a clock, so they are nodes of the tree and no sinks
proc is_clock_gate {inst} {
  foreach out [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $out]} {
      return 1
    }
  }
  return 0
}

# Per clock: register clock pins, their arrival spread and latest arrival from the port, and the worst slew on the tree
proc report_clock_tree {clocks corner} {
  set slews {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set clock_names {}
    foreach clock [get_property $pin clocks] {
      lappend clock_names [get_full_name $clock]
    }
    foreach name $clock_names {
      set slew [get_property $pin slew_max]
      if {![dict exists $slews $name] || $slew > [lindex [dict get $slews $name] 0]} {
        dict set slews $name [list $slew [get_full_name $pin]]
      }
    }
  }

  puts [format "%-10s %6s %9s %9s %9s %8s %9s  %s" clock sinks "min ps" "mean ps" "max ps" "skew ps" "slew ps" "worst slew pin"]
  set result {}
  foreach clock $clocks {
    set arrivals {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
      if {[is_clock_gate [$pin instance]]} {
        continue
      }
      set found [mean_pin_arrival $pin $corner]
      if {[dict exists $found $clock]} {
        lappend arrivals [dict get $found $clock]
      }
    }
    set arrivals [lsort -real $arrivals]
    set low [lindex $arrivals 0]
    set high [lindex $arrivals end]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lassign [dict get $slews $clock] slew slew_pin
    puts [format "%-10s %6d %9.1f %9.1f %9.1f %8.1f %9.1f  %s" $clock [llength $arrivals] $low $mean $high \
      [expr {$high - $low}] $slew $slew_pin]
    dict set result $clock [dict create skew [expr {$high - $low}] insertion $high slew $slew]
  }
  return $result
}

# Worst and total negative slack of setup and hold, corner by corner
proc report_corner_slacks {corners} {
  set result {}
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
      puts [format "%-5s %-5s worst %8.1f ps  total %10.1f ps" $corner $check $worst $total]
      dict set result $corner $check [list $worst $total]
    }
  }
  return $result
}

# Mean scan_clk arrival at each clock mux, behind the buffers that the clock tree stage put in
proc report_scan_clock_arrivals {scene} {
  foreach buffer [get_cells scan_clk_mux*] {
    set net [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set found [mean_pin_arrival $pin $scene]
      if {[dict exists $found scan_clk]} {
        puts [format "scan_clk at %-12s %6.1f ps" [get_full_name $pin] [dict get $found scan_clk]]
      }
    }
  }
}
