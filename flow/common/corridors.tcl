# Nets on failing setup paths at the slow corner whose wire takes more than the given
# delay from driver to load. In run r24 the road_ready path lost 0.9 ns on one net
# (net8613, 2,404 um of met1 and met2 for a span of 1,388 um) and 0.58 ns on another
# (net8933, 2,461 um for 739 um), where global routing had gone round full met5 over the
# east partition.
proc slow_wire_nets {threshold} {
  set nets [dict create]
  # The paths' pins are taken before any arrival is read. Read path by path, OpenSTA
  # stopped as the walk reached the second path end (run r28, 25 failing endpoints),
  # as if the reads had updated the timing and left the other path ends dangling.
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max 0.0] {
    lappend paths [lreverse [[$path_end path] pins]]
  }
  foreach pins $paths {
    for {set i 1} {$i < [llength $pins]} {incr i} {
      set load [lindex $pins $i]
      set driver [lindex $pins [expr {$i - 1}]]
      if {[get_property $load direction] ne "input" || [get_property $driver direction] ne "output"
          || [$driver is_top_level_port] || [$load is_top_level_port]} continue
      set delay 0.0
      foreach edge {rise fall} {
        set to [get_property $load arrival_max_$edge]
        set from [get_property $driver arrival_max_$edge]
        if {[string is double -strict $to] && [string is double -strict $from]} {
          set delay [expr {max($delay, $to - $from)}]
        }
      }
      if {$delay > $threshold} {
        set net [sta::sta_to_db_net [$load net]]
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# the routed length of a net's wires, in um
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                  $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {[llength $previous]} {
        incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  return [ord::dbu_to_microns $length]
}

# Signal nets with a pin over the slew limit at the slow corner whose routed wire runs
# more than the given times their pins' half perimeter. On run r29's final database
# (second ECO stage, record r29c) the worst such nets ran 5 to 9 times their
# span: net8668, from wire8668 in the centre column to _18456_ 452 um east, took
# 3,774 um of wire and 22 antenna diodes round partition 3, and its load saw 3.0 ns of
# slew.
proc detoured_slew_nets {ratio} {
  set nets [dict create]
  foreach pin [electrical_violators] {
    set pin [get_pins -quiet $pin]
    if {[llength $pin] != 1} continue
    set net [sta::sta_to_db_net [$pin net]]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $nets [$net getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} continue
    set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$span > 0 && [routed_length $net] > $ratio * $span} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# Clock nets whose pins span at least min_span um and whose routed wire runs more than
# ratio times that span. The trees are balanced at the tree stage on straight-wire
# estimates, and global routing sent some of their long nets round the partitions and
# the congested centre column. On run r31's route stage 14 clock nets of 450 to 930 um
# ran 2.1 to 4.7 times their span: 9 of the side tree's branch, hop and spine nets, two
# of the gate tree's, a column net and the taps of partitions 2 and 3 (u_road_match_3's
# 2,678 um for 565 um). The two of the gate tree cross a bank from below to above and
# keep their wires (route_in_corridor). With the extracted parasitics of the other 12
# scaled to a straight run (a scratch trial at ss), the 119 core_clk port registers lay
# at 4.54 to 4.92 ns against a mean of 4.60 ns over every core_clk register, where the
# routed wires put them at 5.21 to 6.27 ns against 5.27 ns, 34 of them more than 0.5 ns
# late. The side tree's nets alone taken straight left 51 registers more than 0.5 ns
# early, since the column net's detour had moved the mean as well.
proc detoured_clock_nets {ratio min_span} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} continue
    set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$span >= $min_span && [routed_length $net] > $ratio * $span} {
      lappend nets $net
    }
  }
  return $nets
}

# Leaf clock nets with a register clock pin slower than the given slew at the slow
# corner. In run r24 the clock-pin slew at tt passed 150 ps on 63 pins, all on leaf
# nets, most of them behind repair's wire buffers (wire8691, wire8689 and others), which
# global routing had taken round the banks on met1 and met2. The trunk and branch nets
# above the leaves and the partitions' taps keep their wires, so that the tree stays
# balanced to the partitions' clock pins.
proc slow_clock_nets {threshold} {
  set nets [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set slew 0.0
    foreach edge {rise fall} {
      set value [get_property $pin slew_max_$edge]
      if {[string is double -strict $value]} {
        set slew [expr {max($slew, $value)}]
      }
    }
    if {$slew > $threshold} {
      set net [sta::sta_to_db_net [$pin net]]
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# Registers on port paths clocked later than the mean of such registers by more than the
# given offset, at the slow corner. On their clock paths, the buffers that repair put
# between the tree's last clock buffer and the registers (buf cells, not clkbuf) are
# taken out, and the clock buffers' nets, which then reach the registers directly, are
# returned. In run r24 the road output registers in the east outer strip hung behind
# wire8692 and wire8691 (and wire8690 and wire8689), and road_data[41]_reg was clocked
# 0.92 ns after the mean of the port registers, against sign-off's 0.5 ns. Taking them
# out with their nets in corridors brought both groups to the mean in a trial on r24's
# eco2 database.
proc late_port_clock_nets {offset} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $::test_ports && ![sta::is_clock_src [sta::get_port_pin $port]]} {
      lappend inputs $port
    }
  }
  set registers [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set registers [get_full_name [$pin instance]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    dict set registers [get_full_name [$pin instance]] 1
  }
  set late {}
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![dict exists $registers [get_full_name [$pin instance]]]} continue
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival]} {
        lappend arrivals [list $pin $arrival]
      }
    }
    if {![llength $arrivals]} continue
    set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]] / [llength $arrivals]}]
    set count 0
    foreach item $arrivals {
      if {[lindex $item 1] - $mean > $offset} {
        lappend late [lindex $item 0]
        incr count
      }
    }
    puts [format "eco: %d port registers of %s, mean clock arrival %.3f ns, %d later by %.2f ns" \
      [llength $arrivals] [get_name $clock] $mean $count $offset]
  }
  set buffers [dict create]
  set roots [dict create]
  foreach pin $late {
    set found 0
    while {1} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $driver] != 1} break
      set inst [$driver instance]
      set master [get_property $inst ref_name]
      if {![regexp {__buf_\d+$} $master]} {
        if {$found && [regexp {__clkbuf_\d+$} $master]} {
          dict set roots [get_full_name $inst] 1
        }
        break
      }
      dict set buffers [get_full_name $inst] 1
      set found 1
      set pin [get_pins -quiet [get_full_name $inst]/A]
      if {[llength $pin] != 1} break
    }
  }
  puts "eco: [dict size $buffers] buffers on their clock paths taken out: [dict keys $buffers]"
  if {![dict size $buffers]} {
    return {}
  }
  set block [ord::get_db_block]
  foreach name [dict keys $buffers] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  remove_buffers {*}[dict keys $buffers]
  set nets {}
  foreach name [dict keys $roots] {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

# a box widened by a margin, inside the die
proc widened {box margin die} {
  set rect [odb::Rect]
  $rect init [expr {max([$box xMin] - $margin, [$die xMin])}] [expr {max([$box yMin] - $margin, [$die yMin])}] \
    [expr {min([$box xMax] + $margin, [$die xMax])}] [expr {min([$box yMax] + $margin, [$die yMax])}]
  return $rect
}

# Each such net loses its wires and is routed again in a corridor: its pins' box, widened
# by eco_corridor_margin, on met2 and above, and a box round each pin on every layer
# for access. The routing levels count li1 as the first, so the corridor starts at
# met2, and the detailed router keeps the run off li1 and met1. The margin of
# 20 um is that of the open-guide step's first try, and the 10 um round a pin spans a
# gcell (about 6.9 um) on either side of the cell. A net whose box lies across a bank
# or partition from below to above keeps its wires, since met4 is blocked there and
# met5 runs across: in run r25 net8693, from the read gap south of bank 2 to a collar
# register north of it, was given such a corridor, and the shorts on met5 over the bank
# spread to four more nets and stayed through the open-guide step (213 markers). Such a
# net that has already lost its wires (a clock net whose repair buffers were taken
# out) gets its box, widened by 320 um as at the open-guide step's widest, on every
# layer, so that the router can go round the block.
proc route_in_corridor {nets} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech [ord::get_db_tech]
  set top [[$tech findLayer $::top_routing_layer] getRoutingLevel]
  set low {}
  set high {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level > 0 && $level <= $top} {
      lappend low $layer
      if {$level >= 3} {
        lappend high $layer
      }
    }
  }
  set bloat [ord::microns_to_dbu $::eco_corridor_margin]
  set reach [ord::microns_to_dbu 10.0]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  foreach net $nets {
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [[$iterm getInst] getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    set span [odb::Rect]
    $span init [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
      [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set corridor [widened $span $bloat $die]
    set across 0
    foreach box $blocks {
      if {[$box xMin] <= [$corridor xMin] && [$corridor xMax] <= [$box xMax]
          && [$corridor yMin] < [$box yMin] && [$corridor yMax] > [$box yMax]} {
        set across 1
      }
    }
    if {$across && [$net getWire] ne "NULL"} {
      puts "eco: [$net getName] lies across a block from below to above and keeps its wires"
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach box $boxes {
      set rect [widened $box $reach $die]
      foreach layer $low {
        odb::dbGuide_create $net $layer $layer $rect 0
      }
    }
    if {$across} {
      set open [widened $span [ord::microns_to_dbu 320.0] $die]
      foreach layer $low {
        odb::dbGuide_create $net $layer $layer $open 0
      }
      continue
    }
    foreach layer $high {
      odb::dbGuide_create $net $layer $layer $corridor 0
    }
  }
}
