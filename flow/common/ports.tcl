# Ports that meet anything but a buffer or an inverter get a buffer of their own; an output counts its driver only
proc buffer_bare_ports {skip buffer_cell} {
  set block [ord::get_db_block]
  set count 0
  foreach term [$block getBTerms] {
    set net [$term getNet]
    set name [$term getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern $name]} {
        set skipped 1
      }
    }
    if {$skipped} {
      continue
    }
    set output [expr {[$term getIoType] eq "OUTPUT"}]
    set bare 0
    foreach iterm [$net getITerms] {
      if {$output && ![$iterm isOutputSignal]} {
        continue
      }
      if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set pin [[lindex [$term getBPins] 0] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {double([$pin xMin] + [$pin xMax]) / 2 / $dbu}] [expr {double([$pin yMin] + [$pin yMax]) / 2 / $dbu}]]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [get_ports $name]] -location $location \
      -buffer_name port_buffer -net_name port
    incr count
  }
  puts "port buffers added: $count"
  return $count
}
