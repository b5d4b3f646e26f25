source flow/common/libs.tcl

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set def $::env(STAGE_DEF)
set out $::env(STAGE_OUT)
set_thread_count [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 2}]

# LAYOUT
set vts [netlist_vts $def]
read_asap7_lefs $vts [list $build/sram/fakeregfile_128x64.lef $build/rob_chan/rob_chan.lef]
read_asap7_libs $vts {slow} [list $platform/lib/NLDM/fakeregfile_128x64.lib $build/rob_chan/rob_chan_%CORNER%.lib]
read_def $def
write_verilog $out.v

# PARASITICS
# A routed stage is extracted with the kit's rules, as the finish stage does. An earlier one is estimated with the
# clock tree stage's wire models, clock wires on M5.
if {[info exists ::env(STAGE_ROUTED)] && $::env(STAGE_ROUTED)} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out.spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $out.spef
}
