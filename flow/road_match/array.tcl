# Road array, placed ahead of global placement
# A slot's seven flops each feed a different drain multiplexer, so the placer left
# them a median of 185 um apart (run r06) and the clock, scan and data wiring crossed
# the partition. Here every slot gets its own box: layers in columns from west to
# east, since a drain multiplexer gathers one layer's bit from every road, and roads
# in bands from south to north, in the order of their mask pins on the west edge.
# Each slot's flops fill the middle rows of its band round their clock gate, and the
# rest of the band is left to the drain and selection logic.
set block [ord::get_db_block]
set core [$block getCoreArea]
set rows [$block getRows]
set row_count [llength $rows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set column_width [expr {[$core dx] / 8}]

# taps already placed, by row
array set row_taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_cell} continue
  set box [$inst getBBox]
  lappend row_taps([$box yMin]) [list [$box xMin] [$box xMax]]
}

# band of a road, from the south edge
proc road_band {road} {
  if {$road >= 32} {
    return [expr {63 - $road}]
  }
  return [expr {32 + $road}]
}

# Cells go left to right from x, each one past the taps that it would overlap, while
# they fit before limit. The cells that do not fit are returned.
proc place_in_row {row x cells limit} {
  global row_taps site_width
  set y [[$row getBBox] yMin]
  set origin [lindex [$row getOrigin] 0]
  set taps [lsort -integer -index 0 $row_taps($y)]
  while {[llength $cells]} {
    set inst [lindex $cells 0]
    set width [[$inst getMaster] getWidth]
    set x [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
    foreach tap $taps {
      lassign $tap tap_left tap_right
      if {$x < $tap_right && $x + $width > $tap_left} {
        set x $tap_right
      }
    }
    if {$x + $width > $limit} {
      break
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width}]
    set cells [lrange $cells 1 end]
  }
  return $cells
}

# slots by name
array set slot_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^g_road\\\[(\d+)\\\]\.g_slot\\\[(\d+)\\\]\.u_slot\.(.*)$} [$inst getName] -> road layer cell]} {
    lappend slot_cells($road,$layer) [list $cell $inst]
  }
}
if {[array size slot_cells] != 512} {
  utl::error FLW 21 "found [array size slot_cells] road slots, not 512"
}

foreach key [array names slot_cells] {
  lassign [split $key ,] road layer
  set cells [lsort -index 0 $slot_cells($key)]
  if {[llength $cells] != 8} {
    utl::error FLW 22 "slot $key has [llength $cells] cells, not 8"
  }
  set insts [lmap cell $cells {lindex $cell 1}]

  # flag_reg, hit[0]_reg to hit[5]_reg and u_clock_gate.u_gate in sorted order, with
  # the gate moved to the middle
  set insts [linsert [lrange $insts 0 6] 4 [lindex $insts 7]]

  set band [road_band $road]
  set first_row [expr {$band * $row_count / 64}]
  set last_row [expr {($band + 1) * $row_count / 64 - 1}]
  set left [expr {[$core xMin] + $layer * $column_width}]
  set right [expr {$left + $column_width}]
  foreach offset {1 2 3 0 4} {
    set index [expr {$first_row + $offset}]
    if {$index > $last_row || ![llength $insts]} continue
    set insts [place_in_row [lindex $rows $index] [expr {$left + 1000}] $insts $right]
  }
  if {[llength $insts]} {
    utl::error FLW 20 "slot $key does not fit its box"
  }
}
puts "road array: 512 slots in 8 layer columns of [ord::dbu_to_microns $column_width] um"
