# Slew and load repair on the nets that break a limit, and on no others.
#
# repair_design over the whole top buffers every long wire and sharpens the edges of every net that
# crosses a partition: on the global routes of run T19 it strung 27,772 buffers on 25,077 nets and setup
# fell from -30 to -724 ps, while 12 nets were over a limit. So the other nets are held with
# set_dont_touch for the call. -case_ports lets it buffer test_mode and scan_en too, which the
# functional mode ties with set_case_analysis.

# Nets of the pins and ports that report_check_types finds over their slew or capacitance limit.
# A line of the report that says VIOLATED and does not parse, or names no pin or port, stops the run.
proc limit_violator_nets {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  set text [read $file]
  close $file
  set nets {}
  set parsed 0
  foreach line [split $text "\n"] {
    if {[string first "(VIOLATED)" $line] < 0} {
      continue
    }
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)\s*$} $line -> name]} {
      error "$report: unparsed line: $line"
    }
    incr parsed
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
      error "$report names $name, which is no pin or port"
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net eq ""} {
      error "$report names $name, which is on no net"
    }
    dict set nets [get_full_name $net] 1
  }
  return [dict keys $nets]
}

# The sign-off's extraction reads a little above this flow's: on run T20 it put test_mode at u_chan_7 at
# 307.5 ps against the partition's 301 ps, where the flow had it under. So the repair works to a limit of
# 270 ps (in the libraries' unit) on every pin, 10% under the tightest that any pin has, which this session keeps
# from here on.
set ::limit_slew_ps 270

# Repairs the nets over a limit; returns how many are still over one.
proc repair_limit_violators {report} {
  set_max_transition $::limit_slew_ps [current_design]
  set nets [limit_violator_nets $report]
  puts "nets over a slew or load limit: [llength $nets]"
  if {[llength $nets] == 0} {
    return 0
  }
  set_dont_touch [get_nets *]
  foreach net $nets {
    unset_dont_touch [get_nets $net]
  }
  repair_design -case_ports
  unset_dont_touch [get_nets *]
  set left [llength [limit_violator_nets $report]]
  puts "nets over a slew or load limit after their repair: $left"
  return $left
}
