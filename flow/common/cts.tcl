source flow/common/open.tcl
source flow/common/reports.tcl
set out [stage_dir cts]

# the partition's clock tree delay at a corner, as its Liberty view states it
proc partition_insertion {corner} {
  set view [open [lindex [macro_libs $corner] end]]
  set text [read $view]
  close $view
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> delay]} {
    utl::error FLW 23 "the partition's view at $corner gives no clock tree path"
  }
  return $delay
}

# Clock net of the flop that captures a macro's first read bit. Where that flop is
# behind a clock gate, the macro takes the gate's own clock, since it must see every
# edge.
proc capture_clock_net {inst} {
  set net [[$inst findITerm $::sram_capture_pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm CLK] ne "NULL"} {
      set clock [[[$iterm getInst] findITerm CLK] getNet]
      foreach driver [$clock getITerms] {
        if {[$driver isOutputSignal] && [[$driver getMTerm] getName] eq "GCLK"} {
          return [[[$driver getInst] findITerm CLK] getNet]
        }
      }
      return $clock
    }
  }
  utl::error FLW 21 "[$inst getName] has no capture flop on $::sram_capture_pin"
}

open_stage stitch
set_dont_use [get_lib_cells $dont_use_cells]

# Flops, each {iterm x y}, are halved across the longer side of their spread until no
# group has more than size flops or spans more than span um (width plus height). The
# drain registers lie along their layer columns, and groups of 16 by count alone still
# ran about 200 um long and gave the gate clones 338 to 392 ps of clock slew at tt.
proc split_loads {loads size span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set along [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || ([llength $loads] <= $size && [ord::dbu_to_microns [expr {$across + $along}]] <= $span)} {
    return [list $loads]
  }
  set loads [lsort -integer -index [expr {$across > $along ? 1 : 2}] $loads]
  set half [expr {[llength $loads] / 2}]
  return [concat [split_loads [lrange $loads 0 [expr {$half - 1}]] $size $span] \
    [split_loads [lrange $loads $half end] $size $span]]
}

# the middle of a group of loads, each {iterm x y}, as {x y}
proc group_middle {members} {
  set x 0
  set y 0
  foreach member $members {
    incr x [lindex $member 1]
    incr y [lindex $member 2]
  }
  return [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

# A clock gate with many flops is cloned, one copy for each group of flops that lie
# together, so that every gated flop hangs on a gate of its own group like a road slot.
# Behind a single gate the drain registers got a tree of their own, 1.3 ns later than
# the slots at the slow corner.
set block [ord::get_db_block]
set clones 0
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} continue
  set net [$gated getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set load_groups [split_loads $loads $clock_gate_sinks $clock_gate_span]
  if {[llength $load_groups] == 1} continue

  for {set group 0} {$group < [llength $load_groups]} {incr group} {
    set members [lindex $load_groups $group]
    lassign [group_middle $members] x y
    if {$group == 0} {
      $inst setLocation $x $y
      continue
    }
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone_$group"]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "[$net getName]_clone_$group"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "clock gate clones: $clones"
connect_supplies

# Gated flops hang on their gate alone, and the gates and the other flops on the tree.
# A slot's gate drives its flops over up to a few hundred microns of wire, which gave a
# 1.4 ns clock slew from the smallest gate.
set tree_nets {}
set gates 0
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} continue
  replace_cell [get_cells [$inst getName]] $gate_only_cell
  incr gates
  set source [[$inst findITerm CLK] getNet]
  if {[$source getName] ni $tree_nets} {
    lappend tree_nets [$source getName]
  }
}
foreach port [get_ports -quiet $clock_ports] {
  set net [[[$block findBTerm [get_full_name $port]] getNet] getName]
  if {$net ni $tree_nets} {
    lappend tree_nets $net
  }
}
puts "clock gates: $gates, now $gate_only_cell"

# The tree builder clocks macro pins without a latency in their view well ahead of the
# flops, so the SRAMs' clock pins leave the tree here and join the leaf of their own
# capture flops once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    lappend macro_clocks $iterm
    $iterm disconnect
  }
}

# The partitions' clock pins leave the tree too. The tree builder clocked them later
# than the top's registers, although their own trees take another 2.28 ns (run r24).
set partition_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set iterm [$inst findITerm $partition_clock_pin]
  lappend partition_clocks $iterm
  $iterm disconnect
}
if {[llength $partition_clocks] && ![info exists column_clock]} {
  utl::error FLW 33 "the partitions' clock pins take their taps from column_clock's port buffer, which the settings do not name"
}

# At the top, the centre column's sinks hang on a root of their own, the clock gates on
# another, and the rest on a third, all behind one buffer
# at the port. On a single root the column's registers sat under an H-tree spanning the
# whole die for the few registers in the stack gaps, and their arrivals spread over
# 0.83 ns at the slow corner (run r15). The port alone drove 0.25 pF of wire to the
# roots, with 1.87 ns of slew.
if {[info exists column_clock]} {
  set die_middle [expr {[[$block getDieArea] xMax] / 2}]
  set column_west 0
  set column_east [[$block getDieArea] xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set box [$inst getBBox]
    if {[$box xMax] < $die_middle} {
      set column_west [expr {max($column_west, [$box xMax])}]
    } elseif {[$box xMin] > $die_middle} {
      set column_east [expr {min($column_east, [$box xMin])}]
    }
  }

  set port_net [[$block findBTerm $column_clock] getNet]
  set sinks [$port_net getITerms]
  set port_pin [[lindex [[$block findBTerm $column_clock] getBPins] 0] getBBox]
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_cell] ${column_clock}_port_buffer]
  set buffered [odb::dbNet_create $block ${column_clock}_buffered]
  $buffered setSigType CLOCK
  [$port_buffer findITerm A] connect $port_net
  [$port_buffer findITerm X] connect $buffered
  $port_buffer setLocation [$port_pin xMin] [$port_pin yMin]
  $port_buffer setPlacementStatus PLACED

  set tree_nets [lsearch -all -inline -not -exact $tree_nets [$port_net getName]]
  set part_sinks {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$inst findITerm GCLK] ne "NULL"} {
      dict lappend part_sinks gates $iterm
    } elseif {$x > $column_west && $x < $column_east} {
      dict lappend part_sinks column $iterm
    } else {
      dict lappend part_sinks sides $iterm
    }
  }
  set clock_heads {}
  dict for {part iterms} $part_sinks {
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_cell] ${column_clock}_${part}_root]
    set net [odb::dbNet_create $block ${column_clock}_$part]
    $net setSigType CLOCK
    [$root findITerm A] connect $buffered
    [$root findITerm X] connect $net
    $root setLocation [$port_pin xMin] [$port_pin yMin]
    $root setPlacementStatus PLACED
    lappend tree_nets [$net getName]
    dict set clock_heads $part [list $root]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
  }
  connect_supplies
}
puts "clock tree nets: $tree_nets"

set tree_options {}
foreach {option setting} {-sink_clustering_buffer clock_leaf_cell -macro_clustering_size clock_gate_cluster_size
    -macro_clustering_max_diameter clock_gate_cluster_diameter} {
  if {[info exists $setting]} {
    lappend tree_options $option [set $setting]
  }
}

# clock tree
# The tree takes no non-default rule: at the top, global routing dropped the rule net by
# net under congestion, and restarted its iterations each time.
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_cell -buf_list $clock_buffer_cells \
  -apply_ndr none -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter {*}$tree_options
# A tie cell abutting some cells breaks the kit's npc.2 rule, so it keeps a site
# free on each side whenever the rows are legalised.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

# The tree builder groups a net's registers into leaf clusters only on a large net:
# the column's 2,087 sinks were clustered, the side tree's 137 were not. Each of that
# tree's 16 leaf buffers then drove up to 19 registers spread over its region of the
# die, and sign-off measured up to 277 ps of clock-pin slew at tt on 63 pins, nearly
# all of them under the side tree (run r24). Every leaf net of the side tree gets a
# buffer for each group of its registers that lie together, at the group's middle, so
# that each side register sits one buffer deeper than before, all alike.
if {[info exists column_clock] && [info exists clock_side_group_sinks]} {
  set side_nets [list ${column_clock}_sides]
  set side_leaves {}
  for {set i 0} {$i < [llength $side_nets]} {incr i} {
    set net [$block findNet [lindex $side_nets $i]]
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {[[$inst getMaster] isSequential]} {
        set box [$inst getBBox]
        lappend registers [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend side_nets [[$output getNet] getName]
      }
    }
    if {[llength $registers]} {
      lappend side_leaves [list $net $registers]
    }
  }
  set side_groups 0
  foreach leaf $side_leaves {
    lassign $leaf net registers
    set groups [split_loads $registers $clock_side_group_sinks $clock_side_group_span]
    for {set group 0} {$group < [llength $groups]} {incr group} {
      set members [lindex $groups $group]
      set name "[$net getName]_group_$group"
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_side_group_cell] ${name}_buffer]
      set grouped [odb::dbNet_create $block $name]
      $grouped setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $grouped
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $grouped
      }
      $buffer setLocation {*}[group_middle $members]
      $buffer setPlacementStatus PLACED
      incr side_groups
    }
  }
  puts "side tree: [llength $side_leaves] leaf nets, $side_groups register groups of at most\
    $clock_side_group_sinks within $clock_side_group_span um, each behind a $clock_side_group_cell"
  connect_supplies
  detailed_placement
  # the new nets' parasitics, which the clock net repair below expects (EST-0104)
  estimate_parasitics -placement
}

# The side tree's last level drove up to 1.7 mm of wire to lone registers in the stack
# gaps, with up to 845 ps of clock slew at tt. Its long nets are buffered here, before
# the trees are balanced, since the repair after the partition taps shifts arrivals.
if {[info exists clock_max_wire_length]} {
  repair_clock_nets -max_wire_length $clock_max_wire_length
  detailed_placement
}

# Below a grouped leaf, that repair put none, one or two buffers between the leaf and
# its groups, so that the side registers' arrivals spread over about 1 ns at the slow
# corner on placement estimates (a trial on run r24's placement). Those wires now join
# only buffers, not clock pins, and take the clock layers, so the repair's buffers
# there are taken out again, and every side register is two buffers below its leaf.
if {[info exists side_leaves] && [llength $side_leaves]} {
  set below {}
  foreach leaf $side_leaves {
    set queue [list [lindex $leaf 0]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {[string match *_group_*_buffer [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} continue
        lappend below [$inst getName]
        lappend queue [$output getNet]
      }
    }
  }
  puts "side tree: [llength $below] repair buffers below its leaves taken out: $below"
  if {[llength $below]} {
    remove_buffers {*}$below
    detailed_placement
    estimate_parasitics -placement
  }
}

# The partitions take their clock from a branch of their own off the port buffer's net,
# through a tap buffer beside the nearest root, or moved toward the pin until it is
# within reach. Tapped onto the tree, whose earliest net was 1.66 ns from the port, they
# were clocked 0.81 ns after the top's mean.
if {[info exists column_clock] && [llength $partition_clocks]} {
  foreach iterm $partition_clocks {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      utl::error FLW 24 "[[$iterm getInst] getName] has no clock pin shape"
    }
    set best {}
    dict for {part heads} $clock_heads {
      lassign [[lindex $heads 0] getLocation] x y
      set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
    lassign $best distance x y
    set partition [$iterm getInst]
    if {$distance > $partition_tap_reach} {
      set pull [expr {1.0 - $partition_tap_reach / $distance}]
      set x [expr {round($x + $pull * ($pin_x - $x))}]
      set y [expr {round($y + $pull * ($pin_y - $y))}]
      set distance $partition_tap_reach
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_cell] "[$partition getName]_clock_buffer"]
    set tapped [odb::dbNet_create $block "[$partition getName]_clock"]
    $tapped setSigType CLOCK
    [$buffer findITerm A] connect $buffered
    [$buffer findITerm X] connect $tapped
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict lappend clock_heads partitions $buffer
    # The tap's wire of up to 700 um to the pin gave 188 to 276 ps of slew at the
    # partition's clock pin at tt (run r24). Beyond partition_pin_buffer_distance a
    # second buffer stands just outside the partition's edge at the pin, and the
    # balancing below counts its delay, since it times the partition at its pin.
    if {[info exists partition_pin_buffer_distance] && $distance > $partition_pin_buffer_distance} {
      set box [$partition getBBox]
      set gap [ord::microns_to_dbu 3.0]
      set edges [list [expr {abs($pin_x - [$box xMin])}] [expr {abs($pin_x - [$box xMax])}] \
        [expr {abs($pin_y - [$box yMin])}] [expr {abs($pin_y - [$box yMax])}]]
      set edge [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]]
      set near_x [expr {$edge == 0 ? [$box xMin] - $gap : ($edge == 1 ? [$box xMax] + $gap : $pin_x)}]
      set near_y [expr {$edge == 2 ? [$box yMin] - $gap : ($edge == 3 ? [$box yMax] + $gap : $pin_y)}]
      set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $partition_pin_buffer_cell] \
        "[$partition getName]_clock_pin_buffer"]
      set pin_net [odb::dbNet_create $block "[$partition getName]_clock_pin"]
      $pin_net setSigType CLOCK
      [$pin_buffer findITerm A] connect $tapped
      [$pin_buffer findITerm X] connect $pin_net
      $iterm connect $pin_net
      $pin_buffer setLocation [expr {round($near_x)}] [expr {round($near_y)}]
      $pin_buffer setPlacementStatus PLACED
    } else {
      $iterm connect $tapped
    }
    puts [format "%s from %s, %.0f um from the pin" [$partition getName] [$buffered getName] $distance]
  }
  connect_supplies
  detailed_placement
}

# The root of a clock net, {column sides gates} or empty, found through the tree's
# buffers, the long-wire repair's buffers and the clock gates.
proc clock_part {net} {
  global clock_part_of
  set name [$net getName]
  if {[info exists clock_part_of($name)]} {
    return $clock_part_of($name)
  }
  set part ""
  if {![regexp "^${::column_clock}_(column|sides|gates)\$" $name -> part]} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach pin {A CLK} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set part [clock_part [$input getNet]]
          break
        }
      }
    }
  }
  set clock_part_of($name) $part
  return $part
}

# Mean latency at the slow corner under each head, midway between early and late as the
# port budgets take it. A partition counts its own tree's delay from its view.
proc part_arrivals {parts inside} {
  set sums [dict map {part heads} $parts {list 0.0 0}]
  dict for {pin corners} [dict get [::clock_arrival::latencies] $::column_clock] {
    set part [clock_part [[sta::sta_to_db_pin $pin] getNet]]
    if {![dict exists $sums $part]} continue
    lassign [dict get $sums $part] sum count
    dict set sums $part [list [expr {$sum + [dict get $corners $::slow_corner]}] [expr {$count + 1}]]
  }
  if {[dict exists $parts partitions]} {
    foreach iterm $::partition_clocks {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set corners [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $::column_clock]
      lassign [dict get $sums partitions] sum count
      dict set sums partitions [list [expr {$sum + [dict get $corners $::slow_corner] + 1e-9 * $inside}] [expr {$count + 1}]]
    }
  }
  return [dict map {part pair} $sums {expr {1e9 * [lindex $pair 0] / max(1, [lindex $pair 1])}}]
}

# The trees are built apart and reach their sinks at different depths, so every head
# that is early is delayed by a small buffer, round after round, until all means lie
# within the tolerance of the latest.
if {[info exists column_clock]} {
  set_propagated_clock [get_clocks $column_clock]
  estimate_parasitics -placement
  set inside [expr {[llength $partition_clocks] ? [partition_insertion $slow_corner] : 0.0}]
  set arrivals [part_arrivals $clock_heads $inside]
  set delays [dict map {part heads} $clock_heads {expr 0}]
  for {set step 0} {$step < $clock_balance_steps} {incr step} {
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set early [dict keys [dict filter $arrivals script {part arrival} {expr {$latest - $arrival > $clock_balance_tolerance}}]]
    if {![llength $early]} break
    foreach part $early {
      set heads [dict get $clock_heads $part]
      set count [dict get $delays $part]
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_cell] ${column_clock}_${part}_delay_$count]
      set delayed [odb::dbNet_create $block ${column_clock}_${part}_delayed_$count]
      $delayed setSigType CLOCK
      [$delay findITerm A] connect [[[lindex $heads 0] findITerm A] getNet]
      [$delay findITerm X] connect $delayed
      foreach head $heads {
        [$head findITerm A] disconnect
        [$head findITerm A] connect $delayed
      }
      $delay setLocation {*}[[lindex $heads 0] getLocation]
      $delay setPlacementStatus PLACED
      dict incr delays $part
    }
    connect_supplies
    detailed_placement
    estimate_parasitics -placement
    set arrivals [part_arrivals $clock_heads $inside]
  }
  puts "clock arrivals: [join [lmap {part arrival} $arrivals {format "%s %.2f ns, %d delay buffers" $part $arrival [dict get $delays $part]}] {; }]"
}

foreach iterm $macro_clocks {
  set capture [capture_clock_net [$iterm getInst]]
  $iterm connect $capture
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$capture getName]"
}

# From here the clocks are propagated, and the port budgets stand against the tree's
# mean arrival, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# each partition's arrival against the mean of the top's registers
if {[llength $partition_clocks]} {
  set sum 0.0
  set latencies [dict get [::clock_arrival::latencies] core_clk]
  dict for {pin corners} $latencies {
    set sum [expr {$sum + [dict get $corners $slow_corner]}]
  }
  set top_mean [expr {1e9 * $sum / [dict size $latencies]}]
  set inside [partition_insertion $slow_corner]
  foreach iterm $partition_clocks {
    set name [[$iterm getInst] getName]
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    set arrival [expr {1e9 * [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk $slow_corner]}]
    puts [format "%s clocked at %.2f ns + inside %.2f ns against the top's mean %.2f ns" \
      $name $arrival $inside $top_mean]
  }
}
repair_clock_nets
detailed_placement

# setup, then hold with the shift paths free
estimate_parasitics -placement
repair_design {*}$repair_design_args
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $out/check_placement.rpt

write_db [stage_db cts]
report_clock_skew > $out/clock_skew.rpt
report_clock_latency > $out/clock_latency.rpt
write_reports $out
