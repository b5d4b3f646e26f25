source flow/common/libs.tcl

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set level $::env(SPEF_LEVEL)
set views [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "$build/views"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# EXTRACTION CORNERS
# ASAP7 has one set of rules with a single model, so the three corners are extracted alike and differ only in the
# cell views they are timed with.
set rules [dict create \
  slow $platform/rcx_patterns.rules \
  typical $platform/rcx_patterns.rules \
  fast $platform/rcx_patterns.rules]

# FINISHED LAYOUT
# final.odb is the layout as the finish stage wrote it ahead of its own extraction.
read_db $build/$level/final.odb

# ONE SPEF A CORNER
dict for {corner file} $rules {
  extract_parasitics -ext_model_file $file
  write_spef $views/${level}_$corner.spef
  puts "$level $corner: $views/${level}_$corner.spef from [file tail $file]"
}
