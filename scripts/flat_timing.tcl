source flow/common/libs.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set build [setting BUILD build]
set out [setting FLAT_OUT $build/checks]
set session ${mode}_$corner
set started [clock seconds]

# VERDICTS
# Each check collects its items and writes them, with an item count, at the end of its own report.
set verdicts {}
proc verdict {name ok detail} {
  global verdicts
  set line [format "%-4s %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  puts $line
  lappend verdicts $line
}

proc close_report {file} {
  global verdicts
  set channel [open $file a]
  puts $channel ""
  foreach line $verdicts {
    puts $channel $line
  }
  puts $channel "END [llength $verdicts] items"
  close $channel
  set verdicts {}
}

# An input that is missing or unread stops the session, so that no check passes on part of the design.
proc stop {name detail} {
  verdict $name 0 $detail
  exit 1
}

# The timer writes its reports past Tcl's own output, so they are read back through its redirection.
proc capture {body} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $body} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

proc ps {value} {
  return [format "%+.1f ps" $value]
}

# INPUTS
set top_netlist [setting FLAT_TOP_NETLIST $build/rob_top/final.v]
set top_spef [setting FLAT_TOP_SPEF $build/rob_top/final.spef]
set chan_netlist [setting FLAT_CHAN_NETLIST $build/rob_chan/final.v]
set chan_spef [setting FLAT_CHAN_SPEF $build/rob_chan/final.spef]
set sdc [setting FLAT_SDC flow/sdc/rob_top_$mode.sdc]
set extra_sdc [concat [expr {$mode eq "func" ? "scripts/flat_crossings.sdc" : ""}] [setting FLAT_EXTRA_SDC ""]]
set sram_lib $platform/lib/NLDM/fakeregfile_128x64.lib
foreach file [list $top_netlist $top_spef $chan_netlist $chan_spef $sdc $sram_lib {*}$extra_sdc] {
  if {![file readable $file]} {
    stop flat/$session/inputs "missing $file"
  }
}
file mkdir $out
puts "flat $session: top $top_netlist + $top_spef, partitions $chan_netlist + $chan_spef, $sdc $extra_sdc"

set threads [setting FLAT_THREADS 2]
if {[info commands set_thread_count] ne ""} {
  set_thread_count $threads
} else {
  sta::set_thread_count $threads
}

# LIBRARIES
# The SRAM has a typical view only, which the SDC derates.
set vts [lsort -unique [concat [netlist_vts $top_netlist] [netlist_vts $chan_netlist]]]
read_asap7_libs $vts [list $corner] [list $sram_lib]

# NETLISTS
# The partition is linked as its routed netlist, so paths run through its cells and not through its view.
read_verilog $top_netlist
read_verilog $chan_netlist
link_design rob_top

set partitions [get_cells -quiet u_chan_*]
if {[llength $partitions] != 8} {
  stop flat/$session/link "[llength $partitions] partition instances, expected u_chan_0 to u_chan_7"
}
foreach partition $partitions {
  if {![get_property $partition is_hierarchical]} {
    stop flat/$session/link "[get_full_name $partition] is linked as a cell, not as the module rob_chan"
  }
}

# Cell types without timing: only physical cells may lack Liberty.
set unlinked {}
foreach netlist [list $top_netlist $chan_netlist] {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  foreach {match type} [regexp -all -inline -line {^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(} $text] {
    if {$type in {module input output inout wire assign rob_chan}} {
      continue
    }
    if {![string match {FILLER*} $type] && ![string match {TAPCELL*} $type] && ![string match {DECAP*} $type]
        && [llength [get_lib_cells -quiet */$type]] == 0} {
      dict set unlinked $type 1
    }
  }
}
unset text
if {[dict size $unlinked]} {
  stop flat/$session/link "no Liberty for [join [dict keys $unlinked] {, }]"
}
verdict flat/$session/link 1 "u_chan_0 to u_chan_7 linked as the module rob_chan, every logic cell timed"

# PARASITICS
read_spef $top_spef
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $chan_spef
}

# Every driver that loads a net must carry parasitics, while unloaded outputs and tie cells need none. Thousands of
# bare drivers mean that a SPEF went unread, which stops the session. A few (an open left by the router) fail this
# item in each report, and the timing goes on.
set text [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  stop flat/$session/parasitics "no annotation report"
}
set missing {}
if {$unannotated > 5000} {
  stop flat/$session/parasitics "$unannotated drivers without parasitics"
}
foreach line [split $text "\n"] {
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
    lappend missing $name
  }
}
if {[llength $missing]} {
  set parasitics [list 0 "[llength $missing] loaded drivers without parasitics: [join [lrange $missing 0 4] {, }]"]
} else {
  set parasitics [list 1 "every loaded driver annotated ($unannotated unloaded or tied)"]
}
verdict flat/$session/parasitics {*}$parasitics

# CONSTRAINTS
# The SDC's port budgets count from the mean clock arrival, which signoff's helper measures over every register for
# each budget, and each measurement retimes the whole flat design. Port delays do not move a clock arrival, so each
# clock's first answer is kept while the SDC is read.
namespace eval ::flat {
  variable kept {}
}
proc ::flat::keep {name} {
  if {[info commands $name] eq "" || [string match "*::flat::kept*" [info body $name]]} {
    return
  }
  set original ${name}_uncached
  if {[info commands $original] ne ""} {
    rename $original {}
  }
  rename $name $original
  proc $name {args} [format {
    set key [list %s $args]
    if {![dict exists $::flat::kept $key]} {
      dict set ::flat::kept $key [%s {*}$args]
    }
    return [dict get $::flat::kept $key]
  } $name $original]
}
proc ::flat::keep_arrivals {args} {
  ::flat::keep ::at_mean_arrival
  ::flat::keep ::clock_arrival::latencies
}
trace add execution source leave ::flat::keep_arrivals

set ::clock_tree_built 1
read_sdc $sdc
foreach file $extra_sdc {
  read_sdc $file
}
trace remove execution source leave ::flat::keep_arrivals
set_propagated_clock [all_clocks]
puts "constraints read in [expr {[clock seconds] - $started}] s"

# SLACK BY CHECK
set report $out/flat_$session.rpt
set channel [open $report w]
puts $channel "Flat timing, $mode mode, $corner corner"
puts $channel "top: $top_netlist, $top_spef"
puts $channel "partitions u_chan_0 to u_chan_7: $chan_netlist, $chan_spef"
puts $channel "constraints: $sdc $extra_sdc"
puts $channel ""
close $channel

# Each path is sorted by its check. A path found earlier is freed by the next search, so its figures are taken at
# once.
proc check_of {path side} {
  set role [$path check_role]
  if {[$path is_path_delay]} {
    return [expr {$side eq "max" ? "max_delay" : "min_delay"}]
  } elseif {[$path is_gated_clock]} {
    return [expr {$side eq "max" ? "gating_setup" : "gating_hold"}]
  } elseif {[string match *recovery* $role]} {
    return recovery
  } elseif {[string match *removal* $role]} {
    return removal
  }
  return [expr {$side eq "max" ? "setup" : "hold"}]
}

set worst {}
set failing {}
set inside {}
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set check [check_of $path $side]
    set slack [get_property $path slack]
    if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
      dict set worst $check [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  foreach path [find_timing_paths -path_delay $side -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set check [check_of $path $side]
    dict incr failing $check
    if {[string match u_chan_* [get_full_name [get_property $path endpoint]]]} {
      dict incr inside $check
    }
  }
}

set table {}
foreach check {setup hold max_delay min_delay recovery removal gating_setup gating_hold} {
  if {![dict exists $worst $check]} {
    if {$check in {setup hold}} {
      stop flat/$session/$check "no $check path was found"
    }
    continue
  }
  lassign [dict get $worst $check] slack endpoint
  set count [expr {[dict exists $failing $check] ? [dict get $failing $check] : 0}]
  set count_inside [expr {[dict exists $inside $check] ? [dict get $inside $check] : 0}]
  lappend table [format "%-12s %10.1f %9d %9d  %s" $check $slack $count $count_inside $endpoint]
  set detail "worst [ps $slack] at $endpoint"
  if {$count} {
    append detail ", $count endpoint(s) below 0, $count_inside of them in the partitions"
  }
  verdict flat/$session/$check [expr {$slack >= 0}] $detail
}

set channel [open $report a]
puts $channel [format "%-12s %10s %9s %9s  %s" check "worst ps" failing inside "worst endpoint"]
foreach line $table {
  puts $channel $line
}
puts $channel ""
close $channel

# SRAM PATHS
# The register file has only a typical view, which the SDC derates, so the worst path out of and into it is
# reported on its own for each mode and corner.
set srams [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_128x64"]
if {[llength $srams] != 22} {
  stop flat/$session/sram "[llength $srams] register-file instances, expected 22"
}
set channel [open $report a]
foreach side {max min} {
  foreach {direction option} {launched -from captured -to} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths $option $srams -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      stop flat/$session/sram_${direction}_$check "no path $direction by a register file"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    puts $channel [format "SRAM %-9s %-5s %10.1f ps  %s -> %s" $direction $check $slack $from $to]
    verdict flat/$session/sram_${direction}_$check [expr {$slack >= 0}] "worst [ps $slack] from $from to $to"
  }
}
puts $channel ""
close $channel
foreach side {max min} {
  foreach option {-from -to} {
    report_checks $option $srams -path_delay $side -format full_clock_expanded -digits 1 >> $report
  }
}

# Worst paths of each group, with the clock paths through both levels
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report
close_report $report
puts "timing reported in [expr {[clock seconds] - $started}] s"

# FURTHER CHECKS FROM THIS SESSION
if {$mode eq "func"} {
  source scripts/clock_levels.tcl
  source scripts/gray_bits.tcl
}
set peak ""
if {[file readable /proc/self/status]} {
  set channel [open /proc/self/status]
  regexp {VmHWM:\s+(\d+) kB} [read $channel] -> peak
  close $channel
  set peak [format ", peak memory %.1f GB" [expr {$peak / 1048576.0}]]
}
puts "session done in [expr {[clock seconds] - $started}] s$peak"
