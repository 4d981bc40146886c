# usage: LEVEL=road_match [ODB=file.odb] openroad -exit -no_init scripts/check_floorplan.tcl
source flow/common/kit.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/$level/place/$level.odb"}]
read_db $odb

set block [ord::get_db_block]
source scripts/check_procs.tcl
lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
lassign [box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2

# utilisation: cells and taps over the core less the macros
# The lower bound holds the outline to the planned starting utilisation, the upper one
# leaves room for the clock tree and hold repair before routing.
set max_placed_utilisation 65.0
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set free_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1) - $macro_area}]
set utilisation [expr {100.0 * $cell_area / $free_area}]
puts [format "utilisation %.1f%% of %.0f um2" $utilisation $free_area]
expect {$unplaced == 0} "$unplaced instances are not placed"
if {$level eq "road_match"} {
  expect {$utilisation >= $core_utilisation - 1.0} [format "utilisation %.1f%% is below the planned %s%%" $utilisation $core_utilisation]
  expect {$utilisation <= $max_placed_utilisation} [format "utilisation %.1f%% is above %.0f%%" $utilisation $max_placed_utilisation]
  set aspect [expr {($die_y2 - $die_y1) / ($die_x2 - $die_x1)}]
  expect {abs($aspect - $core_aspect_ratio) < 0.1} [format "outline is %.2f:1, not %.1f:1" $aspect $core_aspect_ratio]
}

# routing layers: no pin above the level's top layer, supply pins on it for a partition
set planned_top_layer [dict get {road_match met4 falzarego_am met5} $level]
expect {$top_routing_layer eq $planned_top_layer} "top routing layer is $top_routing_layer, not $planned_top_layer"
set tech [[ord::get_db] getTech]
set top_layer [[$tech findLayer $top_routing_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      expect {[$layer getRoutingLevel] <= $top_layer} "[$bterm getName] is on [$layer getName], above $top_routing_layer"
      if {$level eq "road_match" && [$bterm getSigType] in {POWER GROUND}} {
        expect {[$layer getName] eq $top_routing_layer} "supply pin [$bterm getName] is on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_layer} {
        expect 0 "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}

# pin sides
proc pin_side {bterm} {
  global die_x1 die_y1 die_x2 die_y2
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lassign [box_um $box] x1 y1 x2 y2
  if {$x1 <= $die_x1} { return west }
  if {$x2 >= $die_x2} { return east }
  if {$y1 <= $die_y1} { return south }
  if {$y2 >= $die_y2} { return north }
  return inside
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {$level eq "road_match"} {
    set side [expr {[string match lookup_mask* $name] ? "west" : "east"}]
  } else {
    switch -glob $name {
      cl_* { set side west }
      road_* { set side east }
      H* { set side north }
      default { set side south }
    }
  }
  expect {[llength [$bterm getBPins]] > 0 && [pin_side $bterm] eq $side} "$name is not on the $side edge"
}

# keep-outs: standard cells inside the core, none over a macro's halo
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  if {$x1 < $core_x1 || $y1 < $core_y1 || $x2 > $core_x2 || $y2 > $core_y2} {
    expect 0 "[$inst getName] lies outside the core"
  }
}
if {[llength $macros]} {
  set overlaps 0
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] mx1 my1 mx2 my2
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      lassign [box_um [$inst getBBox]] x1 y1 x2 y2
      if {$x1 < $mx2 + $macro_halo && $x2 > $mx1 - $macro_halo && $y1 < $my2 + $macro_halo && $y2 > $my1 - $macro_halo} {
        incr overlaps
      }
    }
  }
  expect {$overlaps == 0} "$overlaps cells lie within a macro's halo"
}

# top: macro orientations, stacks and channels
if {$level eq "falzarego_am"} {
  set soft 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      incr soft
    }
  }
  expect {$soft >= 14} "$soft soft blockages, not one at each channel mouth"

  foreach inst $macros {
    set name [$inst getName]
    set orientation [$inst getOrient]
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    if {[regexp {u_bank_(\d+)} $name -> bank]} {
      set west [expr {$bank / 2 % 2 == 0}]
      set upper [expr {$bank % 2 == 0}]
      set expected [lindex {{MY R180} {R0 MX}} $west $upper]
      expect {$orientation eq $expected} "$name is $orientation, not $expected"
      set top_edge [expr {$y2 - $macro_edge_offset}]
      set steps [expr {$top_edge / $macro_edge_pitch}]
      expect {abs($steps - round($steps)) * $macro_edge_pitch < 0.01} "$name top edge $y2 is not 0.8 um above a multiple of 6.9 um"
      set bank_box($bank) [list $x1 $y1 $x2 $y2]
    } elseif {[regexp {^u_road_match_(\d+)$} $name -> partition]} {
      set expected [expr {$partition % 2 == 0 ? "R0" : "MY"}]
      expect {$orientation eq $expected} "$name is $orientation, not $expected"
      set partition_box($partition) [list $x1 $y1 $x2 $y2]
    }
  }
  expect {[array size bank_box] == 8 && [array size partition_box] == 4} "not 8 banks and 4 partitions"

  # read gaps between the two banks of a stack, side channels to the partitions
  foreach {upper lower} {0 1 2 3 4 5 6 7} {
    set gap [expr {[lindex $bank_box($upper) 1] - [lindex $bank_box($lower) 3]}]
    expect {abs($gap - $read_gap) < 1.0} [format "read gap of banks %d and %d is %.2f um" $upper $lower $gap]
  }
  foreach partition {0 1 2 3} {
    set stack $bank_box([expr {2 * $partition}])
    if {$partition % 2 == 0} {
      set channel [expr {[lindex $partition_box($partition) 0] - [lindex $stack 2]}]
    } else {
      set channel [expr {[lindex $stack 0] - [lindex $partition_box($partition) 2]}]
    }
    expect {abs($channel - $side_channel) < 1.0} [format "side channel of partition %d is %.2f um" $partition $channel]
  }

  # Each bank's read data pins allow about 100 um of wire, so the capture flops sit
  # right under them.
  set max_dout_wire 100.0
  set far 0
  foreach inst $macros {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $sram_master} continue
    foreach iterm [$inst getITerms] {
      if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      lassign [box_um [$iterm getBBox]] px1 py1 px2 py2
      foreach load [[$iterm getNet] getITerms] {
        if {$load eq $iterm} continue
        lassign [box_um [[$load getInst] getBBox]] x1 y1 x2 y2
        set distance [expr {abs(($x1 + $x2 - $px1 - $px2) / 2) + abs(($y1 + $y2 - $py1 - $py2) / 2)}]
        if {$distance > $max_dout_wire} {
          incr far
        }
      }
    }
  }
  expect {$far == 0} "$far loads of bank read data pins lie over $max_dout_wire um from their pin"

  # channels between partitions, at most 25 um
  foreach {north south} {0 2 1 3} {
    set channel [expr {[lindex $partition_box($north) 1] - [lindex $partition_box($south) 3]}]
    expect {$channel > 0 && $channel <= $partition_channel + 0.5} [format "channel between partitions %d and %d is %.2f um" $north $south $channel]
  }
}

# scan plan: chain ports as the header sets them, at most 450 flops a planned chain
set header [open rtl/falzarego_am_params.vh]
set header_text [read $header]
close $header
foreach name {ROAD_SCAN_CHAINS TOP_CORE_SCAN_CHAINS TOP_HCLK_SCAN_CHAINS} {
  expect {[regexp "$name = (\\d+);" $header_text -> chains($name)]} "$name is not in the header"
}
set max_chain_flops 450
if {$level eq "road_match"} {
  set planned_chains $chains(ROAD_SCAN_CHAINS)
} else {
  set planned_chains [expr {$chains(TOP_CORE_SCAN_CHAINS) + $chains(TOP_HCLK_SCAN_CHAINS)}]
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set scan_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set chip_chains [expr {$level eq "road_match" ? $planned_chains : 4 * $chains(ROAD_SCAN_CHAINS) + $planned_chains}]
expect {$scan_ports == $chip_chains} "$scan_ports scan_in ports, not $chip_chains"
expect {$flops > 0 && $flops <= $planned_chains * $max_chain_flops} "$flops scan flops in $planned_chains chains exceed $max_chain_flops a chain"
puts "scan: $flops scan flops, $planned_chains chains of this level, $scan_ports scan_in ports"

if {$failures} {
  puts "floorplan check of $level failed: $failures"
  exit 1
}
puts "floorplan check of $level passed"
