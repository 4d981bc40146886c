source flow/common/kit.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/$level/final/final.odb"}]
if {![file readable $odb]} {
  puts "Error: cannot read $odb"
  exit 1
}
read_db $odb

set block [ord::get_db_block]
if {[$block getName] ne $level} {
  puts "Error: $odb holds [$block getName], not $level"
  exit 1
}
source scripts/check_procs.tcl
proc report {name value target} {
  puts [format "%-36s %18s   %s" $name $value $target]
}
lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
lassign [box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
set die_width [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]

# planned outlines, fixed at RTL freeze
set partition_outline {418.1 826.2}
set top_outline {2702.5 1928.5}
set outline_tolerance 0.5

report target measured planned

# partition: outline and utilisation of cells and taps over the core
if {$level eq "road_match"} {
  lassign $partition_outline width height
  report "outline (um)" [format "%.2f x %.2f" $die_width $die_height] "$width x $height"
  expect {abs($die_width - $width) <= $outline_tolerance && abs($die_height - $height) <= $outline_tolerance} \
    [format "outline %.2f x %.2f um is not the planned %s x %s" $die_width $die_height $width $height]

  set cell_area 0.0
  set fill_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "CORE_SPACER" || [string match *__decap_* [$master getName]] || [string match *__fill_* [$master getName]]} {
      set fill_area [expr {$fill_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
  set utilisation [expr {100.0 * $cell_area / $core_area}]
  report "utilisation, cells and taps (%)" [format %.1f $utilisation] "$core_utilisation at the start"
  report "fill and decap over the core (%)" [format %.1f [expr {100.0 * $fill_area / $core_area}]] ""
  expect {$utilisation >= $core_utilisation - 1.0} [format "utilisation %.1f%% is below the planned start of %s%%" $utilisation $core_utilisation]
}

if {$level eq "falzarego_am"} {
  lassign $top_outline width height
  report "die (um)" [format "%.2f x %.2f" $die_width $die_height] "$width x $height"
  expect {abs($die_width - $width) <= $outline_tolerance && abs($die_height - $height) <= $outline_tolerance} \
    [format "die %.2f x %.2f um is not the planned %s x %s" $die_width $die_height $width $height]

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {u_bank_(\d+)\.u_macro$} $name -> bank]} {
      set bank_inst($bank) $inst
      set bank_box($bank) [box_um [$inst getBBox]]
    } elseif {[regexp {^u_road_match_(\d+)$} $name -> partition]} {
      set partition_box($partition) [box_um [$inst getBBox]]
    }
  }
  if {[array size bank_box] != 8 || [array size partition_box] != 4} {
    puts "Error: [array size bank_box] banks and [array size partition_box] partitions in $odb, not 8 and 4"
    exit 1
  }

  # partition instances keep the planned outline
  lassign $partition_outline width height
  foreach partition [lsort [array names partition_box]] {
    lassign $partition_box($partition) x1 y1 x2 y2
    expect {abs($x2 - $x1 - $width) <= $outline_tolerance && abs($y2 - $y1 - $height) <= $outline_tolerance} \
      [format "u_road_match_%d is %.2f x %.2f um, not %s x %s" $partition [expr {$x2 - $x1}] [expr {$y2 - $y1}] $width $height]
  }

  # partition p beside the stack of banks 2p and 2p+1
  foreach partition [lsort [array names partition_box]] {
    lassign $partition_box($partition) - y1 - y2
    set stack_y1 [tcl::mathfunc::min [lindex $bank_box([expr {2 * $partition}]) 1] [lindex $bank_box([expr {2 * $partition + 1}]) 1]]
    set stack_y2 [tcl::mathfunc::max [lindex $bank_box([expr {2 * $partition}]) 3] [lindex $bank_box([expr {2 * $partition + 1}]) 3]]
    set overlap [expr {min($y2, $stack_y2) - max($y1, $stack_y1)}]
    expect {$overlap >= ($y2 - $y1) / 2} [format "u_road_match_%d overlaps its bank stack over %.1f um of its height" $partition $overlap]
  }

  # channels between partitions 0 and 2, 1 and 3, with the cells that sit in them
  foreach {north south} {0 2 1 3} {
    lassign $partition_box($north) x1 channel_top x2
    set channel_bottom [lindex $partition_box($south) 3]
    set channel [expr {$channel_top - $channel_bottom}]
    set cells 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *__decap_* [$master getName]]} continue
      lassign [box_um [$inst getBBox]] cx1 cy1 cx2 cy2
      if {$cx1 < $x2 && $cx2 > $x1 && $cy1 < $channel_top && $cy2 > $channel_bottom} {
        incr cells
      }
    }
    report "channel u_road_match_$north/$south (um)" [format %.2f $channel] "at most $partition_channel"
    report "  cells in it" $cells ""
    expect {$channel > 0 && $channel <= $partition_channel + 0.01} [format "channel between partitions %d and %d is %.2f um" $north $south $channel]
  }

  # centre column between the west and east partitions, outer strips and the gap between the stacks
  foreach {west east} {0 1 2 3} {
    set column [expr {[lindex $partition_box($east) 0] - [lindex $partition_box($west) 2]}]
    report "centre column at u_road_match_$west (um)" [format %.2f $column] "about $centre_column"
    expect {abs($column - $centre_column) <= 0.1 * $centre_column} [format "centre column beside partition %d is %.2f um" $west $column]
  }
  foreach bank [lsort -integer [array names bank_box]] {
    lassign $bank_box($bank) x1 y1 x2 y2
    set strip [expr {$bank / 2 % 2 == 0 ? $x1 - $die_x1 : $die_x2 - $x2}]
    set strips($bank) $strip
  }
  set narrowest [tcl::mathfunc::min {*}[lmap {bank strip} [array get strips] {set strip}]]
  set widest [tcl::mathfunc::max {*}[lmap {bank strip} [array get strips] {set strip}]]
  report "outer strip (um)" [format "%.2f to %.2f" $narrowest $widest] $outer_strip
  expect {$narrowest >= $outer_strip - 0.01 && $widest <= $outer_strip + $macro_edge_pitch} \
    [format "outer strips are %.2f to %.2f um, not %s" $narrowest $widest $outer_strip]

  # The banks are snapped to the 6.9 um edge pitch, so the gap between the stacks can
  # differ from its plan by up to one pitch.
  foreach {north south} {1 4 3 6} {
    set gap [expr {[lindex $bank_box($north) 1] - [lindex $bank_box($south) 3]}]
    report "gap between banks $north and $south (um)" [format %.2f $gap] $stack_gap
    expect {abs($gap - $stack_gap) <= $macro_edge_pitch} [format "gap between the stacks at banks %d and %d is %.2f um" $north $south $gap]
  }

  # capture flops beyond the edge that their bank's read data pin faces, and the
  # port-1 ones in the read gap, 64 to a stack
  foreach {upper lower} {0 1 2 3 4 5 6 7} {
    set gap_low [lindex $bank_box($lower) 3]
    set gap_high [lindex $bank_box($upper) 1]
    set in_gap 0
    set misplaced 0
    foreach bank [list $upper $lower] {
      lassign $bank_box($bank) mx1 my1 mx2 my2
      foreach iterm [$bank_inst($bank) getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^dout([01])} $pin -> port] || [$iterm getNet] eq "NULL"} continue
        lassign [box_um [$iterm getBBox]] px1 py1 px2 py2
        set faces_up [expr {abs($py2 - $my2) < abs($py1 - $my1)}]
        foreach load [[$iterm getNet] getITerms] {
          if {$load eq $iterm} continue
          lassign [box_um [[$load getInst] getBBox]] x1 y1 x2 y2
          set beyond [expr {$faces_up ? $y1 >= $my2 - 0.01 : $y2 <= $my1 + 0.01}]
          if {!$beyond || ![string match *df* [[[$load getInst] getMaster] getName]]} {
            incr misplaced
          }
          if {$port == 1 && $y1 >= $gap_low - 0.01 && $y2 <= $gap_high + 0.01} {
            incr in_gap
          }
        }
      }
    }
    report "port-1 capture flops, banks $upper/$lower" $in_gap "64 in the read gap"
    expect {$in_gap == 64} "$in_gap port-1 capture flops of banks $upper and $lower lie in their read gap, not 64"
    expect {$misplaced == 0} "$misplaced read data loads of banks $upper and $lower are not flops beyond the pin's edge"
  }

  # supply pins: met5 straps on the west and east edges
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set sides {}
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lassign [box_um $box] x1 y1 x2 y2
          set layer [[$box getTechLayer] getName]
          if {$layer eq $top_routing_layer && $x1 <= $die_x1 + 0.01} {
            dict incr sides west
          } elseif {$layer eq $top_routing_layer && $x2 >= $die_x2 - 0.01} {
            dict incr sides east
          } else {
            dict incr sides other
            if {[dict get $sides other] <= 3} {
              puts "  $net pin on $layer at ($x1 $y1) ($x2 $y2)"
            }
          }
        }
      }
    }
    set west [expr {[dict exists $sides west] ? [dict get $sides west] : 0}]
    set east [expr {[dict exists $sides east] ? [dict get $sides east] : 0}]
    set other [expr {[dict exists $sides other] ? [dict get $sides other] : 0}]
    report "$net pins west/east/other" "$west/$east/$other" "$top_routing_layer, west and east only"
    expect {$west > 0 && $east > 0 && $other == 0} "$net pins: $west west, $east east, $other elsewhere or not on $top_routing_layer"
  }
}

if {$failures} {
  puts "block targets of $level failed: $failures"
  exit 1
}
puts "block targets of $level passed"
