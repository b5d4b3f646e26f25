lassign $argv level out
set sources [lrange $argv 2 end]
if {$level ni {rob_chan rob_top} || $out eq "" || ![llength $sources]} {
    puts stderr "usage: gatesyn tools/synth.tcl rob_chan|rob_top OUT_DIR SOURCES.."
    exit 2
}
file mkdir $out
set_thread_count 4

# LIBRARIES
# Slow corner. LVT comes first and alone carries the sequential cells, so every
# flop and clock gate is LVT. RVT and SLVT add only logic.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs [list $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
        lappend libs $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
    }
}
if {$level eq "rob_top"} {
    lappend libs $lib_dir/fakeregfile_128x64.lib
}
read_liberty $libs

set file [open $out/synth_libs.txt w]
puts $file [join $libs \n]
close $file

# BARRED CELLS
# The platform's list, less ICGx1_ASAP7_75t_L, which is the one clock gate we
# instantiate and infer. DFFHQx4 and DFFLQx4 have no scan twin. Latches would
# only come from an RTL fault. DFFASRHQNx1 stays usable for rob_rst_sync and is
# checked below.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
    DFFHQx4* DFFLQx4* DHL* DLL*
}

# READ
if {$level eq "rob_top"} {
    read_rtl -top rob_top -blackbox rob_chan $sources
} else {
    read_rtl -top rob_chan $sources
}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
set_clock_gating -cells ICGx1_ASAP7_75t_L -auto

# CONSTRAINTS
read_sdc -read_dir /opt/signoff flow/sdc/${level}_func.sdc

# An ICG whose enable is tied high is removed unless it is held.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# SYNTHESIS
synthesize -stages $out/stages

# CELL COUNTS
set usage [dict create]
foreach cell [get_cells -hierarchical *] {
    dict incr usage [get_property $cell ref_name]
}
set cells 0
set flops 0
set slvt 0
set macros {}
dict for {ref count} $usage {
    if {![string match *_ASAP7_75t_* $ref]} {
        lappend macros "$ref $count"
        continue
    }
    incr cells $count
    if {[regexp {^(DFF|SDF)} $ref]} {
        incr flops $count
    }
    if {[string match *_SL $ref]} {
        incr slvt $count
    }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]

set file [open $out/synth_counts.txt w]
puts $file [format "%-28s %7d" "standard cells" $cells]
puts $file [format "%-28s %7d" "flip-flops" $flops]
puts $file [format "%-28s %7d  %.1f%%" "SLVT cells" $slvt $share]
foreach macro $macros {
    puts $file [format "%-28s %7d" "macro [lindex $macro 0]" [lindex $macro 1]]
}
puts $file ""
foreach ref [lsort [dict keys $usage]] {
    puts $file [format "%-28s %7d" $ref [dict get $usage $ref]]
}
close $file

# CHECKS
set faults {}
if {$share >= 28.0} {
    lappend faults [format "SLVT share %.1f%% reaches the 28%% limit" $share]
}
# The netlist has no module names left, so rob_rst_sync is known by the names
# of its instances (*rst*sync) and of its two stages.
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ DFFASR*"] {
    set name [get_full_name $cell]
    if {![regexp {rst\w*sync\.sync_q[12]\$} $name]} {
        lappend faults "flop $name has an asynchronous control outside rob_rst_sync"
    }
}

# REPORTS
report_results > $out/synth_results.txt
report_checks -path_count 10 > $out/synth_paths.txt
report_check_types > $out/synth_checks.txt

if {[llength $faults]} {
    foreach fault $faults {
        puts stderr "synth: $fault"
    }
    exit 1
}

write_netlist $out/synth.v
write_hints $out/hints
