proc flop_clock {inst} {
  set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  return [get_full_name [lindex $clocks 0]]
}

# Driver of a pin's net, looking back through buffers and inverters
proc source_iterm {iterm} {
  for {set depth 0} {$depth < 3} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == ""} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return $driver
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return ""
}

# A flop fed straight from another clock's register is a synchronizer's first stage
proc is_first_stage {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  set driver [source_iterm [$inst findITerm D]]
  if {$driver == ""} {
    return 0
  }
  set source [$driver getInst]
  if {![[$source getMaster] isSequential] || [$source findITerm CLK] == "NULL"} {
    return 0
  }
  return [expr {[flop_clock $source] ne [flop_clock $inst]}]
}

# Plain flops that become scan flops: all but synchronizer first stages
proc scan_swap_list {exclude_patterns} {
  set swap {}
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^DFFHQNx[123]_ASAP7_75t_} [[$inst getMaster] getName]]} {
      continue
    }
    if {[is_first_stage $inst $exclude_patterns]} {
      puts "scan: keeping first stage [$inst getName]"
      incr kept
      continue
    }
    lappend swap $inst
  }
  puts "scan: [llength $swap] flops to swap, $kept first stages kept"
  return $swap
}

proc scan_master {inst} {
  regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
}

proc scan_swap_growth {insts} {
  set growth 0
  foreach inst $insts {
    set plain [$inst getMaster]
    set scan [scan_master $inst]
    set growth [expr {$growth + [$scan getWidth] * [$scan getHeight] - [$plain getWidth] * [$plain getHeight]}]
  }
  return [expr {$growth / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
}

# Same drive, SE on scan_en, SI tied low until stitching
proc swap_scan_flops {insts} {
  set block [ord::get_db_block]
  set scan_en [[$block findBTerm scan_en] getNet]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_si_tie]
  set tie_net [odb::dbNet_create $block scan_si_tie]
  [$tie findITerm L] connect $tie_net
  foreach inst $insts {
    set name [$inst getName]
    set master [scan_master $inst]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_en
    [$scan findITerm SI] connect $tie_net
  }
  puts "scan: [llength $insts] flops swapped"
}

# Serpentine order over bands of rows, west to east then back
proc serpentine {insts band} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * $dbu))}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# chains: list of {index clock}; every scan flop of that clock joins chain index
proc stitch_scan_chains {chains report band} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set members {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend members [flop_clock $inst] $inst
    }
  }
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
  set file [open $report w]
  foreach chain $chains {
    lassign $chain index clock
    if {![dict exists $members $clock]} {
      error "scan chain $index: no flops on clock $clock"
    }
    set order [serpentine [dict get $members $clock] $band]
    dict unset members $clock

    set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$in_net == "NULL"} {
      set in_net [odb::dbNet_create $block scan_in_$index]
      [$block findBTerm "scan_in\[$index\]"] connect $in_net
    }
    set previous $in_net
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # The port gets a net of its own, driven by a buffer from the last flop
    set out_term [$block findBTerm "scan_out\[$index\]"]
    set old_net [$out_term getNet]
    $out_term disconnect
    if {$old_net != "NULL"} {
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
        foreach iterm [$old_net getITerms] {
          if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
          }
        }
        odb::dbNet_destroy $old_net
      }
    }
    set out_net [odb::dbNet_create $block scan_out_$index]
    $out_term connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buf_$index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $order end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts $file "chain $index clock $clock flops [llength $order] in scan_in\[$index\] out scan_out\[$index\]"
    foreach inst $order {
      puts $file "  [$inst getName]"
    }
    puts "scan chain $index: [llength $order] flops on $clock"
  }
  close $file

  dict for {clock insts} $members {
    error "[llength $insts] scan flops on clock '$clock' belong to no chain"
  }
  set tie [$block findInst scan_si_tie]
  if {$tie != "NULL"} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy [$block findNet scan_si_tie]
  }
}

# Leaf buffers over runs of scan enables, then a level above them while the root's fanout is high
proc buffer_scan_enable {fanout} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set root [[$block findBTerm scan_en] getNet]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm getMTerm] != "NULL" && [[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  set level 0
  while {[llength $loads] > $fanout} {
    set insts {}
    foreach iterm $loads {
      lappend insts [$iterm getInst]
    }
    set order [serpentine $insts 4.0]
    set by_inst {}
    foreach iterm $loads {
      dict set by_inst [$iterm getInst] $iterm
    }
    set next {}
    for {set start 0} {$start < [llength $order]} {incr start $fanout} {
      set group [lrange $order $start [expr {$start + $fanout - 1}]]
      set name scan_en_l${level}_[llength $next]
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block $name]
      set sx 0
      set sy 0
      foreach inst $group {
        set iterm [dict get $by_inst $inst]
        $iterm disconnect
        $iterm connect $net
        lassign [$inst getLocation] x y
        incr sx $x
        incr sy $y
      }
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root
      $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
    }
    puts "scan_en level $level: [llength $next] buffers"
    set loads $next
    incr level
  }
}
