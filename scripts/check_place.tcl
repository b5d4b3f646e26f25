# Placed-design checks for CI: constraints, placement and supplies
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set level [setting CHECK_LEVEL rob_chan]
set build [setting BUILD build]
set def [setting CHECK_DEF $build/$level/place.def]
set sdc [setting CHECK_SDC flow/sdc/${level}_func.sdc]
set platform $::env(FLOW_HOME)/platforms/asap7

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

# CONSTRAINTS
# A pattern that matches nothing only warns in the timer, so the warnings are
# counted from the log by the make rule; here the setup checks are read.
read_sdc $sdc
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -loops
set setup_report [sta::redirect_string_end]
puts $setup_report
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_report -> unconstrained
result constrained [expr {$unconstrained == 0}] "unconstrained endpoints: $unconstrained"
set loops 0
regexp {There (?:are|is) (\d+) combinational loop} $setup_report -> loops
result loops [expr {$loops == 0}] "combinational loops: $loops"

# PLACEMENT
set block [ord::get_db_block]
set unplaced 0
set illegal 0
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      incr illegal
    }
  }
}
result placed [expr {$unplaced == 0}] "unplaced instances: $unplaced"
result macros [expr {$illegal == 0}] "macros outside the die: $illegal"

# SUPPLIES
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr open
    }
  }
}
result supplies [expr {$open == 0}] "supply pins not on a supply net: $open"

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
