source flow/common/libs.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set kind $::env(READ_KIND)
set file $::env(READ_FILE)
set cell $::env(READ_CELL)
set corner [setting READ_CORNER slow]
set label "$kind [file tail $file]"

proc pass {detail} {
  puts "PASS $::label: $detail"
  exit 0
}

proc fail {detail} {
  puts "FAIL $::label: $detail"
  exit 1
}

foreach input [concat [list $file] [setting READ_NETLISTS ""] [setting READ_LEF ""]] {
  if {![file readable $input] || [file size $input] == 0} {
    fail "$input is missing or empty"
  }
}

# LINKED NETLIST
# The cell views of one corner, then the extra views (%CORNER% for the corner) and the netlists, linked at the top
# cell. Fillers and tap cells have no timing view and are linked as black boxes.
proc link_netlists {} {
  global corner cell
  set netlists [setting READ_NETLISTS ""]
  set vts {}
  foreach netlist $netlists {
    set vts [lsort -unique [concat $vts [netlist_vts $netlist]]]
  }
  set views [lmap view [setting READ_LIBS ""] {string map [list %CORNER% $corner] $view}]
  foreach view $views {
    if {![file readable $view]} {
      fail "$view is missing"
    }
  }
  read_asap7_libs $vts [list $corner] $views
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $cell
  set leaves [sta::network_leaf_instance_count]
  if {$leaves == 0} {
    fail "$cell linked with no instances"
  }
  return $leaves
}

# LEF ABSTRACT
proc abstract_pins {master} {
  set signals {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[llength [$mterm getMPins]] == 0} {
      fail "pin [$mterm getName] has no shape"
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    } else {
      lappend signals [$mterm getName]
    }
  }
  return [list $signals $supplies]
}

proc read_abstract {lef} {
  global platform cell
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $lef
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL" || $master eq ""} {
    fail "no macro $cell in $lef"
  }
  if {![$master isBlock]} {
    fail "$cell is of class [$master getType], not BLOCK"
  }
  return $master
}

switch $kind {
  lef {
    set master [read_abstract $file]
    lassign [abstract_pins $master] signals supplies
    if {[lsort $supplies] ne {VDD VSS}} {
      fail "supply pins are '$supplies', not VDD and VSS"
    }
    set width [expr {[$master getWidth] / 1000.0}]
    set height [expr {[$master getHeight] / 1000.0}]
    set blockages [llength [$master getObstructions]]
    pass "$cell, class BLOCK, $width x $height um, [llength $signals] signal pins, VDD and VSS, $blockages obstructions"
  }

  liberty {
    # The view's pins must be those of the abstract. A bus also stands as a port of its own in the Liberty.
    set master [read_abstract [setting READ_LEF ""]]
    lassign [abstract_pins $master] signals supplies
    read_liberty $file
    set library [setting READ_LIBRARY ""]
    set lib_cell [get_lib_cells -quiet $library/$cell]
    if {[llength $lib_cell] != 1} {
      fail "no cell $cell in a library named $library"
    }
    set ports {}
    set buses {}
    foreach port [get_lib_pins -of_objects $lib_cell] {
      if {[$port is_bus]} {
        lappend buses [get_name $port]
      } else {
        lappend ports [get_name $port]
      }
    }
    set missing {}
    foreach name $signals {
      if {$name ni $ports} {
        lappend missing $name
      }
    }
    set extra {}
    foreach name $ports {
      if {$name ni $signals} {
        lappend extra $name
      }
    }
    if {[llength $missing] || [llength $extra]} {
      fail "pins differ from the abstract: missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
    }
    set arcs [llength [concat {*}[get_timing_edges -of_objects $lib_cell]]]
    if {$arcs == 0} {
      fail "$cell has no timing arcs"
    }
    pass "library $library, cell $cell, [llength $ports] pins as in the abstract ([llength $buses] buses), $arcs arc sets"
  }

  sdc {
    # Read as the routed netlist is timed, so that port budgets take their reference pins.
    set leaves [link_netlists]
    set ::clock_tree_built 1
    read_sdc $file
    set_propagated_clock [all_clocks]
    set clocks [lmap clock [all_clocks] {get_name $clock}]
    if {![llength $clocks]} {
      fail "no clock defined"
    }
    pass "on $cell ($leaves instances, $corner views), clocks [join $clocks {, }]"
  }

  spef {
    # Every driver that loads a net must be annotated, while unloaded outputs and tie cells need no parasitics.
    set leaves [link_netlists]
    set channel [open $file]
    set header [read $channel 2000]
    close $channel
    if {![regexp {\*DESIGN\s+"([^"]+)"} $header -> design]} {
      fail "no *DESIGN line"
    }
    if {$design ne $cell} {
      fail "written for $design, not $cell"
    }
    read_spef $file
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
      fail "no annotation report"
    }
    set loaded {}
    foreach line [split $report "\n"] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend loaded [get_full_name $pin]
      }
    }
    if {[llength $loaded] || $partial > 0} {
      fail "[llength $loaded] loaded drivers without parasitics ([lrange $loaded 0 4]), $partial partly annotated"
    }
    set channel [open $file]
    set nets [regexp -all -line {^\*D_NET } [read $channel]]
    close $channel
    pass "on $cell ($leaves instances, $corner views), $nets nets, every loaded driver annotated ($unannotated unloaded or tied)"
  }

  netlist {
    # The pair is linked as flat timing links it: the partition instances as the module, not as a view.
    set leaves [link_netlists]
    lassign [split [setting READ_PARTITIONS ""] :] module expected
    set hierarchical {}
    foreach instance [get_cells -quiet -filter "ref_name == $module" *] {
      if {[get_property $instance is_hierarchical]} {
        lappend hierarchical $instance
      }
    }
    if {[llength $hierarchical] != $expected} {
      fail "[llength $hierarchical] instances of the module $module, expected $expected"
    }
    pass "$cell with [llength $hierarchical] instances of the module $module, $leaves instances, $corner views"
  }

  default {
    fail "unknown kind"
  }
}
