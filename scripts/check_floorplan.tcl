proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set level [setting CHECK_LEVEL rob_chan]
set build [setting BUILD build]
set def [setting CHECK_DEF $build/$level/place.def]
set chains [setting CHECK_CHAINS $build/$level/chains.txt]
set sdc [setting CHECK_SDC flow/sdc/${level}_func.sdc]
set scripts [setting CHECK_FLOW flow/$level]
set platform $::env(FLOW_HOME)/platforms/asap7

# rob_chan's outline holds the synthesized cells and the scan swap at 56%;
# taps, port buffers and placement repair add up to about 4 points on top.
set limits {
  rob_chan {utilization {53 61} layers M1-M6 chains 3
            north {tag_* wr_* chk_* lk_* cfg_* sts_* core_clk} south {lane_* rclk*} west {core_rst_n scan_* test_mode}}
  rob_top  {utilization {10 60} layers M1-M7 chains 2
            north {sched_* axi0_* axi1_* core_clk} south {lane_* rclk*} west {apb_* core_rst_n scan_* test_mode}}
}
set limit [dict get $limits $level]

set failures 0
proc result {name ok detail} {
  global failures
  puts [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [setting CHECK_LEFS ""] {
  read_lef $lef
}
foreach vt {LVT RVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $file
  }
}
foreach lib [setting CHECK_LIBS ""] {
  read_liberty $lib
}
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[catch {read_sdc $sdc} message]} {
  puts "SDC not read: $message"
}

# UTILIZATION
# The core spans the rows and the macros, since rows are cut around macros
set core_box {}
foreach item [concat [$block getRows] [$block getInsts]] {
  if {[string match *dbInst* $item] && ![[$item getMaster] isBlock]} {
    continue
  }
  set box [$item getBBox]
  if {$core_box eq ""} {
    set core_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $core_box x1 y1 x2 y2
  set core_box [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
}
lassign $core_box x1 y1 x2 y2
set core_area [expr {$core_box eq "" ? 0.0 : double($x2 - $x1) * ($y2 - $y1)}]
# Cells and taps over the core less its macros
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set core_area [expr {$core_area - double([$master getWidth]) * [$master getHeight]}]
    continue
  }
  if {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL} && ![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {$core_area > 0 ? 100.0 * $used / $core_area : 0.0}]
lassign [dict get $limit utilization] low high
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of the free core, target %s to %s%%" $utilization $low $high]

# KEEP-OUTS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bare {}
foreach inst $macros {
  set box [$inst getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] < [$box xMin] && [$area yMin] < [$box yMin] && [$area xMax] > [$box xMax] && [$area yMax] > [$box yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend bare [$inst getName]
  }
}
result keep-outs [expr {[llength $bare] == 0}] "[llength $macros] macros, [llength $bare] without a keep-out [lrange $bare 0 3]"

# PIN SIDES
set die [$block getDieArea]
proc side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name:unplaced"
    continue
  }
  foreach edge {north south west} {
    foreach pattern [dict get $limit $edge] {
      if {[string match $pattern $name]} {
        incr checked
        if {[side $bterm] ne $edge} {
          lappend misplaced "$name:[side $bterm]"
        }
        break
      }
    }
  }
}
# Lane i of a partition takes half i of the south edge
if {$level eq "rob_chan"} {
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach bterm [$block getBTerms] {
    if {[regexp {^(lane_rdata|lane_rvalid|rclk)\[([0-9]+)\]$} [$bterm getName] -> port bit] && [llength [$bterm getBPins]]} {
      set lane [expr {$port eq "lane_rdata" ? $bit / 64 : $bit}]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      if {([$box xMin] < $middle) != ($lane == 0)} {
        lappend misplaced "[$bterm getName]:half"
      }
    }
  }
}
result pin-sides [expr {$checked > 0 && [llength $misplaced] == 0}] \
  "$checked pins checked, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# MACRO ORIENTATION
# Every signal pin of a macro must lie on the instance's south edge, facing the band
set wrong {}
set sram_count 0
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "rob_chan"} {
    continue
  }
  incr sram_count
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] > [$box yMin] + 0.1 * $dbu} {
      lappend wrong "[$inst getName]:[$inst getOrient]"
      break
    }
  }
}
result orientation [expr {[llength $wrong] == 0}] "$sram_count SRAMs, [llength $wrong] with pins off the south edge [lrange $wrong 0 3]"

# SCAN CHAINS
# What drives a scan input, looking back through repair buffers: a port or an instance name
proc chain_source {iterm} {
  set net [$iterm getNet]
  while {$net != "NULL"} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set chain_count 0
set chain_faults {}
if {[file exists $chains]} {
  set file [open $chains]
  set members {}
  while {[gets $file line] >= 0} {
    if {[regexp {^chain ([0-9]+) clock (\S+)} $line -> index clock]} {
      incr chain_count
      dict set members $index {}
    } elseif {[string trim $line] ne ""} {
      dict lappend members $index [string trim $line]
    }
  }
  close $file
  dict for {index names} $members {
    set clocks {}
    set previous "scan_in\[$index\]"
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst == "NULL"} {
        lappend chain_faults "$index:missing"
        break
      }
      if {[chain_source [$inst findITerm SI]] ne $previous} {
        lappend chain_faults "$index:broken at $name"
        break
      }
      set previous $name
      foreach clock [get_property [get_pins $name/CLK] clocks] {
        dict set clocks [get_full_name $clock] 1
      }
    }
    if {[dict size $clocks] != 1} {
      lappend chain_faults "$index:clocks {[dict keys $clocks]}"
    }
  }
}
result scan-chains [expr {$chain_count == [dict get $limit chains] && [llength $chain_faults] == 0}] \
  "$chain_count chains, [dict get $limit chains] expected, faults: [lrange $chain_faults 0 3]"

# ROUTING LAYERS
set found {}
foreach script [glob -nocomplain $scripts/*.tcl] {
  set file [open $script]
  foreach {all range} [regexp -all -inline {set_routing_layers -signal (\S+)} [read $file]] {
    dict set found $range 1
  }
  close $file
}
# Every stage's signal layers lie inside the level's range, and some stage
# reaches its top layer.
lassign [split [dict get $limit layers] -] low high
set inside [expr {[dict size $found] > 0}]
set reaches 0
foreach range [dict keys $found] {
  lassign [split $range -] from to
  if {[string range $from 1 end] < [string range $low 1 end] || [string range $to 1 end] > [string range $high 1 end]} {
    set inside 0
  }
  if {$to eq $high} {
    set reaches 1
  }
}
result layers [expr {$inside && $reaches}] "signal layers {[dict keys $found]}, within [dict get $limit layers] expected"

# RESERVED M6 TRACKS
# Partition supply shapes on M6 must clear every third track (0.016 + 0.192 k, 32 nm wide)
if {$level eq "rob_chan"} {
  set shapes 0
  set on_reserved {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
          lappend boxes $box
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M6"} {
            lappend boxes $box
          }
        }
      }
    }
    foreach box $boxes {
      incr shapes
      set low [expr {[$box yMin] / double($dbu)}]
      set high [expr {[$box yMax] / double($dbu)}]
      set k [expr {int(floor(($low - 0.016 + 0.016) / 0.192))}]
      for {} {0.016 + $k * 0.192 - 0.016 < $high} {incr k} {
        set track [expr {0.016 + $k * 0.192}]
        if {$track + 0.016 > $low + 1e-6 && $track - 0.016 < $high - 1e-6} {
          lappend on_reserved [format "%s:%.3f" [$net getName] $low]
          break
        }
      }
    }
  }
  result dfi-tracks [expr {$shapes > 0 && [llength $on_reserved] == 0}] \
    "$shapes M6 supply shapes, [llength $on_reserved] on reserved tracks [lrange $on_reserved 0 3]"
} else {
  set blocked {}
  set m6 [[[ord::get_db] getTech] findLayer M6]
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "rob_chan"} {
      continue
    }
    set box [$inst getBBox]
    set count 0
    foreach obstruction [$block getObstructions] {
      set area [$obstruction getBBox]
      if {[$area getTechLayer] eq $m6 && [$area yMin] >= [$box yMin] && [$area yMax] <= [$box yMax] && [$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax]} {
        incr count
      }
    }
    if {$count < [$box getDY] / (0.192 * $dbu) - 1} {
      lappend blocked "[$inst getName]:$count"
    }
  }
  result dfi-tracks [expr {[llength $blocked] == 0}] "reserved M6 tracks short over [llength $blocked] partitions [lrange $blocked 0 3]"
}

puts "$failures failed"
exit [expr {$failures > 0}]
