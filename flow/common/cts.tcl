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
# The side registers (the road outputs, the side read words, the collars' status) lie in
# the stack gaps, the side channels and the strips, up to 1,300 um beyond the centre
# column. Built by the tree builder, the side tree's buffers all stood in or near the
# column, and its leaves there drove groups of side registers over up to 3,232 um of
# routed wire, with 1.06 ns of slew at the slow corner, and 28 road output registers
# missed the port skew check (run r29e). Given only the branches below, the tree
# builder made two levels over them, and the long-wire repair then put zero to two
# buffers above each (a trial on r29's placement). The side tree is therefore built by
# hand from the floorplan, every register the same number of buffers below the side
# root:
#   spine, clock_side_spine_levels levels in the column's middle, each halving the
#     branches' height, its buffers at the middles of their parts;
#   branch, at the centre column's edge level with its region;
#   hop, in the side channel, across the partition from the branch (met5 over it);
#   region, at the middle of up to clock_side_region_sinks groups within
#     clock_side_region_span um;
#   group, at the middle of up to clock_side_group_sinks registers within
#     clock_side_group_span um.
# A placed buffer of master cell, named inst_name, at {x y}, driving a new clock net
# called net_name; its input is left for the caller to connect.
proc clock_buffer {cell inst_name net_name location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $inst_name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[lmap value $location {expr {round($value)}}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set side_chain_nets {}
set side_region_of {}
if {[info exists column_clock] && [info exists clock_side_region_span] && [dict exists $part_sinks sides]} {
  set side_net [$block findNet ${column_clock}_sides]
  set west_edge [[$block getDieArea] xMax]
  set east_edge 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set box [$inst getBBox]
    set west_edge [expr {min($west_edge, [$box xMin])}]
    set east_edge [expr {max($east_edge, [$box xMax])}]
  }
  set half_channel [ord::microns_to_dbu [expr {$side_channel / 2.0}]]
  set branch_inset [ord::microns_to_dbu $clock_side_branch_inset]
  set core [$block getCoreArea]

  # a clock_buffer named name_buffer on a net called name, one of the side chains' nets
  proc side_buffer {cell name location} {
    set buffer [clock_buffer $cell ${name}_buffer $name $location]
    lappend ::side_chain_nets [[$buffer findITerm X] getNet]
    return $buffer
  }

  set registers {}
  foreach iterm [$side_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend registers [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set group_inputs {}
  set groups [split_loads $registers $clock_side_group_sinks $clock_side_group_span]
  for {set group 0} {$group < [llength $groups]} {incr group} {
    set members [lindex $groups $group]
    set location [group_middle $members]
    set buffer [side_buffer $clock_side_group_cell ${column_clock}_side_group_$group $location]
    foreach member $members {
      [lindex $member 0] disconnect
      [lindex $member 0] connect [[$buffer findITerm X] getNet]
    }
    lappend group_inputs [list [$buffer findITerm A] {*}$location]
  }
  set regions [split_loads $group_inputs $clock_side_region_sinks $clock_side_region_span]
  set branches {}
  for {set region 0} {$region < [llength $regions]} {incr region} {
    set members [lindex $regions $region]
    lassign [group_middle $members] x y
    set buffer [side_buffer $clock_side_region_cell ${column_clock}_side_region_$region [list $x $y]]
    foreach member $members {
      [lindex $member 0] connect [[$buffer findITerm X] getNet]
      dict set side_region_of [[[[[lindex $member 0] getInst] findITerm X] getNet] getName] $buffer
    }
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    if {$x < $die_middle} {
      set hop_x [expr {$west_edge - $half_channel}]
      set branch_x [expr {$column_west + $branch_inset}]
    } else {
      set hop_x [expr {$east_edge + $half_channel}]
      set branch_x [expr {$column_east - $branch_inset}]
    }
    set hop [side_buffer $clock_side_branch_cell ${column_clock}_side_hop_$region [list $hop_x $y]]
    [$buffer findITerm A] connect [[$hop findITerm X] getNet]
    set branch [side_buffer $clock_side_branch_cell ${column_clock}_side_branch_$region [list $branch_x $y]]
    [$hop findITerm A] connect [[$branch findITerm X] getNet]
    lappend branches [list [$branch findITerm A] $branch_x $y]
  }

  # the spine: a buffer at the middle of the part {low high} of the column's height,
  # driving the branches in it at the last level, or the two halves' buffers above it
  proc side_spine {branches low high level} {
    global column_clock clock_side_spine_levels clock_side_branch_cell spine_x spine_parts
    if {![llength $branches]} {
      return {}
    }
    set middle [expr {($low + $high) / 2}]
    set buffer [side_buffer $clock_side_branch_cell ${column_clock}_side_spine_${level}_[incr spine_parts] \
      [list $spine_x $middle]]
    set net [[$buffer findITerm X] getNet]
    if {$level == $clock_side_spine_levels} {
      foreach branch $branches {
        [lindex $branch 0] connect $net
      }
      return $buffer
    }
    set south {}
    set north {}
    foreach branch $branches {
      if {[lindex $branch 2] < $middle} {
        lappend south $branch
      } else {
        lappend north $branch
      }
    }
    foreach {part part_low part_high} [list $south $low $middle $north $middle $high] {
      set child [side_spine $part $part_low $part_high [expr {$level + 1}]]
      if {$child ne ""} {
        [$child findITerm A] connect $net
      }
    }
    return $buffer
  }
  set spine_x [expr {($column_west + $column_east) / 2}]
  set spine_parts 0
  set ys [lmap branch $branches {lindex $branch 2}]
  set spine [side_spine $branches [tcl::mathfunc::min {*}$ys] [expr {[tcl::mathfunc::max {*}$ys] + 1}] 1]
  [$spine findITerm A] connect $side_net
  set tree_nets [lsearch -all -inline -not -exact $tree_nets [$side_net getName]]
  puts "side tree: [llength $registers] registers in [llength $groups] groups of at most\
    $clock_side_group_sinks within $clock_side_group_span um, in [llength $regions] regions of at\
    most $clock_side_region_sinks groups within $clock_side_region_span um, each behind a hop and a branch,\
    and $spine_parts spine buffers in $clock_side_spine_levels levels"
  connect_supplies
  detailed_placement
  # The chains' buffers keep their places, and their nets take no repair buffer, which
  # would put one chain a buffer deeper than the others.
  foreach net $side_chain_nets {
    set_dont_touch [get_nets [$net getName]]
  }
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

# Long clock nets are buffered here, before the trees are balanced, since the repair
# after the partition taps shifts arrivals (once the side tree's last level drove up to
# 1.7 mm of wire to lone registers in the stack gaps, with up to 845 ps of clock slew at
# tt). The side tree's hand-built chains are left alone. The repair stops on a
# dont_touch net over the length (RSZ-3006), and three hops of run r31 drove 616 to 725
# um, so the chains' loads leave their nets while it runs. The parasitics are estimated
# again after that, or the repair stops on their state (EST-0104).
if {[info exists clock_max_wire_length]} {
  set chain_loads {}
  foreach net $side_chain_nets {
    unset_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend chain_loads $iterm $net
        $iterm disconnect
      }
    }
  }
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $clock_max_wire_length
  foreach {iterm net} $chain_loads {
    $iterm connect $net
  }
  foreach net $side_chain_nets {
    set_dont_touch [get_nets [$net getName]]
  }
  detailed_placement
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

  # A side region whose registers' mean arrival lies more than clock_side_trim ns before
  # the side registers' mean is delayed by a clock_delay_cell ahead of its region
  # buffer, round after round. On r29's placement the one register that region 2 holds,
  # south of the column's spine, was clocked 0.50 ns before the port registers' mean
  # at global route (a trial without this step).
  if {[dict size $side_region_of] && [info exists clock_side_trim]} {
    set trims 0
    for {set step 0} {$step < $clock_balance_steps} {incr step} {
      set sums {}
      dict for {pin corners} [dict get [::clock_arrival::latencies] $column_clock] {
        set net [[[sta::sta_to_db_pin $pin] getNet] getName]
        if {![dict exists $side_region_of $net]} continue
        dict lappend sums [dict get $side_region_of $net] [dict get $corners $slow_corner]
      }
      set all [concat {*}[dict values $sums]]
      set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
      set early 0
      dict for {region arrivals} $sums {
        set region_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        if {1e9 * ($mean - $region_mean) <= $clock_side_trim} continue
        set input [$region findITerm A]
        set source [$input getNet]
        set delay [clock_buffer $clock_delay_cell "[$region getName]_trim_$trims" \
          "[$region getName]_trimmed_$trims" [$region getLocation]]
        set delayed [[$delay findITerm X] getNet]
        unset_dont_touch [get_nets [$source getName]]
        [$delay findITerm A] connect $source
        $input disconnect
        $input connect $delayed
        set_dont_touch [get_nets [list [$source getName] [$delayed getName]]]
        lappend side_chain_nets $delayed
        incr trims
        incr early
      }
      if {!$early} break
      connect_supplies
      detailed_placement
      estimate_parasitics -placement
    }
    puts "side tree: $trims trim buffers ahead of early regions"
  }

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

# A macro clock pin more than macro_clock_buffer_distance um from its net's driver gets
# a buffer of its own beside that driver, which drives the long wire to the pin. Bank
# 0's port-0 clock pin, on the bank's outer edge about 730 um from its gate tree leaf,
# reached 1.74 ns of slew at the slow corner after routing (run r29e), against the 1.5
# ns that the constraints allow at the macros' pins. A buffer beside the pin instead
# left the long wires on the gate tree's leaves, which then clocked the gates behind
# them up to 0.8 ns late (a trial on r29's placement: hold -0.41 ns at global route on
# scan paths into registers behind bank 6's port-1 gate).
set macro_buffers 0
foreach iterm $macro_clocks {
  set capture [capture_clock_net [$iterm getInst]]
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set distance 0
  set driver_location {}
  lassign [$iterm getAvgXY] found pin_x pin_y
  foreach driver [$capture getITerms] {
    if {![$driver isOutputSignal]} continue
    lassign [$driver getAvgXY] found x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set driver_location [[$driver getInst] getLocation]
  }
  if {[info exists macro_clock_buffer_distance] && $distance > $macro_clock_buffer_distance} {
    set pin_name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_clock"
    set buffer [clock_buffer $macro_clock_buffer_cell ${pin_name}_buffer $pin_name $driver_location]
    [$buffer findITerm A] connect $capture
    $iterm connect [[$buffer findITerm X] getNet]
    incr macro_buffers
    puts [format "%s on %s, %.0f um from its driver, through %s beside it" $name [$capture getName] $distance [$buffer getName]]
  } else {
    $iterm connect $capture
    puts [format "%s on %s, %.0f um from its driver" $name [$capture getName] $distance]
  }
}
if {$macro_buffers} {
  connect_supplies
  detailed_placement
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

foreach net $side_chain_nets {
  unset_dont_touch [get_nets [$net getName]]
}
write_db [stage_db cts]
report_clock_skew > $out/clock_skew.rpt
report_clock_latency > $out/clock_latency.rpt
write_reports $out
