source flow/common/open.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
set out [stage_dir floorplan]

read_technology
read_libraries [list $slow_corner $fast_corner]
read_verilog build/$level/synth/netlist.v
link_design $level
read_flow_constraints
source $platform_dir/setRC.tcl

insert_scan_flops $scan_enable_port
check_constraints

# instances by master and index
proc find_instances {master_name pattern count} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  if {[dict size $found] != $count} {
    utl::error FLW 10 "found [dict size $found] instances of $master_name, not $count"
  }
  return $found
}
set banks [find_instances $sram_master {u_bank_(\d+)} 8]
set partitions [find_instances road_match {^u_road_match_(\d+)$} 4]

proc size_um {master} {
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [size_um [[dict get $banks 0] getMaster]] macro_width macro_height
lassign [size_um [[dict get $partitions 0] getMaster]] partition_width partition_height

# outline
set stack_height [expr {2 * $macro_height + $read_gap}]
set die_width [expr {2 * ($outer_strip + $macro_width + $side_channel + $partition_width) + $centre_column}]
set die_height [expr {max(2 * ($outer_strip + $stack_height) + $stack_gap,
                          2 * ($core_margin + $partition_height) + $partition_channel)}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/make_tracks.tcl
set block [ord::get_db_block]
set middle [expr {$die_height / 2}]
puts [format "die %.2f x %.2f um" $die_width $die_height]

# Macro top edges sit 0.8 um above a multiple of 6.9 um, an offset that has routed
# cleanly on this kit, so the banks are placed exactly rather than snapped to tracks.
proc snap_macro_bottom {bottom} {
  global macro_height macro_edge_pitch macro_edge_offset
  set top [expr {$bottom + $macro_height}]
  set top [expr {round(($top - $macro_edge_offset) / $macro_edge_pitch) * $macro_edge_pitch + $macro_edge_offset}]
  return [expr {$top - $macro_height}]
}

# A macro whose edge would leave rows too short for taps goes flush with the core.
proc flush_to_core {low high core_low core_high} {
  global min_tap_row
  if {$low - $core_low < $min_tap_row} {
    return $core_low
  }
  if {$core_high - $high < $min_tap_row} {
    return [expr {$core_high - ($high - $low)}]
  }
  return $low
}

# bank stacks
# Banks 2p and 2p+1 stand beside partition p, the even one on top. The lower macro is R0
# and the upper one MX, so their port 1 (dout1) edges face across the read gap. The
# east stacks are mirrored so that port 1's address edge faces their partitions.
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
set stack_y(south) $outer_strip
set stack_y(north) [expr {$outer_strip + $stack_height + $stack_gap}]
dict for {bank inst} $banks {
  set partition [expr {$bank / 2}]
  set side [expr {$partition % 2 == 0 ? "west" : "east"}]
  set row [expr {$partition < 2 ? "north" : "south"}]
  set upper [expr {$bank % 2 == 0}]

  set lower_y [snap_macro_bottom $stack_y($row)]
  if {$upper} {
    set y [snap_macro_bottom [expr {$lower_y + $macro_height + $read_gap}]]
  } else {
    set y $lower_y
  }
  set y [flush_to_core $y [expr {$y + $macro_height}] $core_margin $core_top]
  if {$side eq "west"} {
    set x $outer_strip
    set orientation [expr {$upper ? "MX" : "R0"}]
  } else {
    set x [expr {$die_width - $outer_strip - $macro_width}]
    set orientation [expr {$upper ? "R180" : "MY"}]
  }
  set x [flush_to_core $x [expr {$x + $macro_width}] $core_margin $core_right]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  set bank_box($bank) [list $x $y [expr {$x + $macro_width}] [expr {$y + $macro_height}]]
}

# partitions
# Partitions 0 and 2 keep R0, so their mask edge faces west to their banks. 1 and 3 are
# mirrored to face east. North and south partitions are at most 25 um apart about the
# middle. Both rows of partitions sit on the row grid, so the north row is placed from
# the south one, on the highest row that leaves the channel at most its width. Snapped
# separately they left 25.17 um.
set south_y [expr {$core_margin + round(($middle - $partition_channel / 2 - $partition_height - $core_margin) / $row_height) * $row_height}]
set north_y [expr {$core_margin + floor(($south_y + $partition_height + $partition_channel - $core_margin) / $row_height) * $row_height}]
dict for {partition inst} $partitions {
  if {$partition % 2 == 0} {
    set x [expr {$outer_strip + $macro_width + $side_channel}]
    set orientation R0
  } else {
    set x [expr {$die_width - $outer_strip - $macro_width - $side_channel - $partition_width}]
    set orientation MY
  }
  if {$partition < 2} {
    set y $north_y
  } else {
    set y $south_y
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

check_macros

# soft blockages
# Cells are kept out of the mouths of the read gaps and of the gap between the stacks,
# where the channels' wiring leaves, and out of the plain channels between partitions.
proc soft_blockage {x1 y1 x2 y2} {
  create_blockage -region [list $x1 $y1 $x2 $y2] -soft
}
foreach {upper lower} {0 1 2 3 4 5 6 7} {
  lassign $bank_box($lower) x1 - x2 gap_low
  lassign $bank_box($upper) - gap_high
  soft_blockage $x1 $gap_low [expr {$x1 + $mouth_depth}] $gap_high
  soft_blockage [expr {$x2 - $mouth_depth}] $gap_low $x2 $gap_high
}
foreach {north south} {1 4 3 6} {
  lassign $bank_box($south) x1 - x2 gap_low
  lassign $bank_box($north) - gap_high
  soft_blockage $x1 $gap_low [expr {$x1 + $mouth_depth}] $gap_high
  soft_blockage [expr {$x2 - $mouth_depth}] $gap_low $x2 $gap_high
}
foreach {north south} {0 2 1 3} {
  set box [[dict get $partitions $north] getBBox]
  soft_blockage [ord::dbu_to_microns [$box xMin]] [expr {$middle - $partition_channel / 2}] \
    [ord::dbu_to_microns [$box xMax]] [expr {$middle + $partition_channel / 2}]
}

# clock and reset pins at the middle of the south edge
set centre [expr {$die_width / 2}]
foreach {port offset} {core_clk -2.3 core_rst_n 2.3} {
  place_pin -pin_name $port -layer $vertical_pin_layer \
    -location [list [expr {$centre + $offset}] [expr {$pin_depth / 2}]] \
    -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
}

# taps
tapcell -distance 14 -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# capture flops
# A bank's read data pins drive at most about 100 um of wire, so each flop that
# captures one is fixed right under its pin, in the two rows beside the macro edge that
# carries the pin: port 1's in the read gap, port 0's in the strip or gap that port 0
# faces.
set core [$block getCoreArea]
set row [ord::microns_to_dbu $row_height]
set site [ord::microns_to_dbu $site_width]
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    dict lappend occupied [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}

proc site_free {y x1 x2} {
  global occupied
  if {![dict exists $occupied $y]} {
    return 1
  }
  foreach span [dict get $occupied $y] {
    if {$x1 < [lindex $span 1] && $x2 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

proc place_capture_flops {inst port} {
  global core row site occupied macro_halo
  set macro [$inst getBBox]
  set halo [ord::microns_to_dbu $macro_halo]
  set captures {}
  foreach iterm [$inst getITerms] {
    if {![string match "dout$port*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set below [expr {[$pin yMin] <= [$macro yMin]}]
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm} {
        lappend captures [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [$load getInst] $below]
      }
    }
  }
  set index 0
  foreach capture [lsort -integer -index 0 $captures] {
    lassign $capture x flop below
    if {$below} {
      set row_index [expr {([$macro yMin] - $halo - [$core yMin]) / $row - 1 - $index % 2}]
    } else {
      set row_index [expr {([$macro yMax] + $halo - [$core yMin] + $row - 1) / $row + $index % 2}]
    }
    set y [expr {[$core yMin] + $row_index * $row}]
    set width [[$flop getMaster] getWidth]
    set x [expr {[$core xMin] + ($x - $width / 2 - [$core xMin]) / $site * $site}]
    while {![site_free $y $x [expr {$x + $width}]]} {
      incr x $site
    }
    $flop setOrient [expr {$row_index % 2 ? "MX" : "R0"}]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    dict lappend occupied $y [list $x [expr {$x + $width}]]
    incr index
  }
  return $index
}
dict for {bank inst} $banks {
  foreach port {1 0} {
    puts "bank $bank port $port: [place_capture_flops $inst $port] capture flops fixed"
  }
}

write_db [stage_db floorplan]
write_reports $out
