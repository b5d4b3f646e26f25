# Track centres sit a quarter pitch in from the die corner, matching the cell pins
proc make_asap7_tracks {} {
  set tech [[ord::get_db] getTech]
  foreach name {M1 M3 M4 M5 M6 M7 M8 M9} {
    set layer [$tech findLayer $name]
    set pitch [expr {double([$layer getPitch]) / [$tech getDbUnitsPerMicron]}]
    set offset [expr {$pitch / 4.0}]
    make_tracks $name -x_pitch $pitch -y_pitch $pitch -x_offset $offset -y_offset $offset
  }

  # M2 follows the 0.27 um rows, 45 nm from each rail and 36 nm apart inside
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set row [expr {double([$site getHeight]) / [$tech getDbUnitsPerMicron]}]
  foreach y {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y -y_pitch $row
  }
}

# Every third M6 track, counted from the first, stays free for the DFI buses
set dfi_pitch 0.192
set dfi_first 0.016
set dfi_half_width 0.016

proc dfi_track_count {y1 y2} {
  global dfi_pitch dfi_first
  set first [expr {int(ceil(($y1 - $dfi_first) / $dfi_pitch))}]
  set last [expr {int(floor(($y2 - $dfi_first) / $dfi_pitch))}]
  return [list $first $last]
}

# Blocks the reserved tracks over a box; origin_y is where the partition's own track 0 lies
proc block_dfi_tracks {x1 y1 x2 y2 {origin_y 0.0}} {
  global dfi_pitch dfi_first dfi_half_width
  set block [ord::get_db_block]
  set m6 [[[ord::get_db] getTech] findLayer M6]
  set dbu [$block getDbUnitsPerMicron]
  lassign [dfi_track_count [expr {$y1 - $origin_y}] [expr {$y2 - $origin_y}]] first last
  set count 0
  for {set k $first} {$k <= $last} {incr k} {
    set y [expr {$origin_y + $dfi_first + $k * $dfi_pitch}]
    odb::dbObstruction_create $block $m6 \
      [expr {round($x1 * $dbu)}] [expr {round(($y - $dfi_half_width) * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round(($y + $dfi_half_width) * $dbu)}]
    incr count
  }
  return $count
}
