source flow/common/open.tcl
source flow/common/reports.tcl
# The top runs further ECO stages (eco2, eco3), each on the one before. A stage's own
# script may set eco_stage_settings, a list of names and values that override the
# level's settings for that stage alone, except those that open.tcl has already used
# (flow_threads, global_route_overflow).
set eco_stage eco
set eco_from route
if {[info exists ::env(ECO_STAGE)]} {
  set eco_stage $::env(ECO_STAGE)
  set eco_from eco
}
if {[info exists ::env(ECO_FROM)]} {
  set eco_from $::env(ECO_FROM)
}
# Settings of the later stages, which a level's settings may also give to all of its
# ECO stages.
foreach {name value} {eco_budgets_after_extraction 0 eco_corridor_wire_delay 0 eco_corridor_clock_slew 0
    eco_port_clock_offset 0 eco_corridor_margin 20.0 eco_repair_after_hold 0 eco_upsize_drivers 0
    eco_corridor_slew_ratio 0 eco_corridor_clock_ratio 0 eco_corridor_clock_span 300.0} {
  if {![info exists $name]} {
    set $name $value
  }
}
if {[info exists eco_stage_settings]} {
  foreach {name value} $eco_stage_settings {
    set $name $value
  }
}
set out [stage_dir $eco_stage]

set ::clock_tree_built 1
open_stage $eco_from
set_dont_use [get_lib_cells $dont_use_cells]
# A tie cell abutting some cells breaks the kit's npc.2 rule, so it keeps a site
# free on each side whenever the rows are legalised.
set_placement_padding -masters $tie_cell -left 1 -right 1

# Parasitics of the routed wires at the slow and fast corners, each extracted from a
# copy of the database in a session of its own (extract_spef)
proc extract_routed {name} {
  global out slow_corner fast_corner
  write_db $out/$name.odb
  set script {}
  foreach corner [list $slow_corner $fast_corner] {
    file delete $out/${name}_$corner.spef
    append script "EXTRACT_DB=$out/$name.odb EXTRACT_CORNER=$corner EXTRACT_SPEF=$out/${name}_$corner.spef\
      openroad -exit -no_init flow/common/extract.tcl > $out/${name}_$corner.log 2>&1 &\n"
    append script "jobs=\"\$jobs \$!\"\n"
  }
  append script {for job in $jobs; do wait $job || exit 1; done}
  exec sh -c $script
  file delete $out/$name.odb
  foreach corner [list $slow_corner $fast_corner] {
    if {![file exists $out/${name}_$corner.spef]} {
      utl::error FLW 31 "no parasitics at $corner, see $out/${name}_$corner.log"
    }
  }
}

# Repair builds the nets that it changes from the global router's routes. On a routed
# database the router routes no net that has wires, and otherwise takes its routes from
# the guides at its first request. In run r29's first ECO stage, setup repair's first
# move came before any such request: OpenROAD stopped with signal 11 in
# GlobalRouter::addDirtyNet (a pin swap) and in getPinGridPositions (a buffering move).
# Loaded from the guides, the routes did not reach every pin of a net that repair at
# global route had changed (RSZ-0074, net8001: 11 of 12 pins); with the router started
# incrementally, repair found no route (RSZ-0075) and then stopped (signal 11). A stage
# that keeps the guides therefore routes a copy of the design without its wires
# globally, in a session of its own (routes.tcl), and gives repair those routes. The
# guides in the database stay those of the route stage, inside which changed nets are
# routed.
proc route_copy {name} {
  global out
  write_db $out/$name.odb
  file delete $out/$name.segments
  if {[catch {exec env ROUTES_DB=$out/$name.odb ROUTES_FILE=$out/$name.segments \
      openroad -exit -no_init flow/common/routes.tcl > $out/${name}_routes.log 2>@1}]} {
    utl::error FLW 39 "global routing of a copy without wires failed, see $out/${name}_routes.log"
  }
  file delete $out/$name.odb
  if {![file exists $out/$name.segments]} {
    utl::error FLW 40 "no global routes in $out/$name.segments, see $out/${name}_routes.log"
  }
  return $out/$name.segments
}

proc guide_count {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    incr count [llength [$net getGuides]]
  }
  return $count
}

proc read_routed {name} {
  global out slow_corner fast_corner
  foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $out/${name}_$corner.spef
  }
}

# master, place and nets of every instance
proc layout_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $state
}

# Global routing does not see the met1 rail between two cell rows that share a gcell,
# so a short net between them can get guides on li1 and met1 only, and the detailed
# router then crosses the rail on met1 (the short of run r10, made by the route stage
# and kept through the ECO). Such nets get met2 guides over their met1 ones.
proc add_rail_crossing_guides {names} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set met1 [[$tech findLayer met1] getRoutingLevel]
  set met2 [$tech findLayer met2]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set rows {}
    foreach iterm [$net getITerms] {
      dict set rows [[[$iterm getInst] getBBox] yMin] 1
    }
    if {[dict size $rows] < 2} continue
    set upper 0
    set boxes {}
    foreach guide [$net getGuides] {
      set level [[$guide getLayer] getRoutingLevel]
      if {$level > $met1} {
        set upper 1
      } elseif {$level == $met1} {
        lappend boxes [$guide getBox] [$guide isCongested]
      }
    }
    if {$upper} continue
    foreach {box congested} $boxes {
      odb::dbGuide_create $net $met2 $met2 $box $congested
    }
    incr count
  }
  return $count
}

# Signal nets that the detailed router leaves in violation lose their wires and are
# routed again once, from their guides.
# A marker's sources are read as written, since read as a Tcl list a bus bit's name loses
# its escapes and the net kept its wires (u_pattern_store.addr0[15] in run r23).
proc unroute_violations {report} {
  set names [dict create]
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        if {$name ni {VDD VSS}} {
          dict set names $name 1
        }
      }
    }
  }
  close $file
  foreach name [dict keys $names] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict keys $names]
}

# the previous stage's last marker report
proc previous_stage_report {} {
  global eco_from
  if {$eco_from ne "route"} {
    set report [stage_dir $eco_from]/drc_last.rpt
    if {![file exists $report]} {
      utl::error FLW 34 "$report is missing"
    }
    return $report
  }
  set reports [glob -nocomplain [stage_dir route]/drc*.rpt]
  if {![llength $reports]} {
    utl::error FLW 32 "the route stage left no marker report"
  }
  return [lindex [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} $reports] end]
}

# A new net takes the guides of the nets that its old cells' pins were on before the
# repair, or, where those nets are gone or only new cells are on it, of the old nets on
# the new cells. In run r31 repair removed a buffer with its net and put the loads on
# new buffers.
proc copy_parent_guides {net old_nets before} {
  set block [ord::get_db_block]
  set parents [dict create]
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![dict exists $before $name]} continue
    set pins [lindex [dict get $before $name] 3]
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $pins $pin] && [$block findNet [dict get $pins $pin]] ne "NULL"} {
      dict set parents [dict get $pins $pin] 1
    }
  }
  set pending [list $net]
  set seen [dict create [$net getName] 1]
  while {![dict size $parents] && [llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $before [$inst getName]]} continue
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} continue
        set other_name [$other_net getName]
        if {[dict exists $seen $other_name]} continue
        dict set seen $other_name 1
        if {[dict exists $old_nets $other_name]} {
          dict set parents $other_name 1
        } else {
          lappend pending $other_net
        }
      }
    }
  }
  set count 0
  foreach name [dict keys $parents] {
    set parent [$block findNet $name]
    foreach guide [$parent getGuides] {
      odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]
      incr count
    }
  }
  return $count
}

# every net of the report in a guide over its pins' box on every layer
proc open_guides {report margin} {
  set file [open $report]
  set text [read $file]
  close $file
  set names [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni {VDD VSS}} {
      dict set names $name 1
    }
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set bloat [ord::microns_to_dbu $margin]
  set top [[[ord::get_db_tech] findLayer $::top_routing_layer] getRoutingLevel]
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] <= $top} {
      lappend layers $layer
    }
  }
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 36 "$report names net $name, which the design does not have"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [[$iterm getInst] getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set box [odb::Rect]
    $box init [expr {max($x0 - $bloat, [$die xMin])}] [expr {max($y0 - $bloat, [$die yMin])}] \
      [expr {min($x1 + $bloat, [$die xMax])}] [expr {min($y1 + $bloat, [$die yMax])}]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach layer $layers {
      odb::dbGuide_create $net $layer $layer $box 0
    }
  }
  return [dict size $names]
}

# The SDC names each port budget's reference pin when it is read: the register nearest
# the clock's mean arrival. Read before the parasitics, it takes a tree without wires, and
# in run r24's second ECO stage the register that it named was clocked 0.42 ns after
# sign-off's at the slow corner, so that every input and output path was judged against
# another budget: setup on road_ready 0.42 ns too pessimistic, and the hold miss from
# scan_in[41] at ss (-0.058 ns at sign-off) read as met. With this set, the stage reads
# the SDC again once the routed parasitics are in.
proc read_budgets {} {
  if {$::eco_budgets_after_extraction} {
    array unset ::clock_arrival::chosen
    read_flow_constraints
  }
}

# pins over the slew or load limit
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# the strongest usable cell of a master's kind: the same name up to its drive strength
proc strongest_master {master} {
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> stem strength]} {
    return ""
  }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {[string first $stem $name] != 0 || ![regexp {^\d+$} [string range $name [string length $stem] end] size]} {
        continue
      }
      if {$size <= $strength} {
        continue
      }
      set barred 0
      foreach pattern $::dont_use_cells {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred && [llength [get_lib_cells -quiet */$name]]} {
        set best $other
        set strength $size
      }
    }
  }
  return $best
}

# Repair buffers and sizes by straight trees, and leaves a net whose routed wire runs
# far round a block over the limit: after the hold repair of r28's second ECO stage
# it found 173 slew misses and changed nothing. The driver of each net still over the
# slew or load limit takes the strongest cell of its kind, as placement's buf_4
# drivers of the bank write nets, with 1,100 to 1,600 um of wire, were (run r28). A
# larger cell loads the net before it more, so this repeats, at most three times.
proc upsize_electrical_drivers {} {
  set upsized {}
  for {set pass 0} {$pass < 3} {incr pass} {
    set changed [upsize_electrical_pass]
    if {![llength $changed]} {
      break
    }
    lappend upsized {*}$changed
  }
  return $upsized
}

# The drivers of nets with a pin over the slew or load limit, each name with {inst
# pin}, but not the clock trees' cells, which keep their cells, nor a partition's or a
# macro's pins, nor cells marked don't touch.
proc electrical_drivers {} {
  set drivers [dict create]
  foreach name [electrical_violators] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      set net [[sta::sta_to_db_pin $driver] getNet]
      if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      dict set drivers [$inst getName] [list $inst $driver]
    }
  }
  return $drivers
}

proc upsize_electrical_pass {} {
  set upsized {}
  dict for {name pair} [electrical_drivers] {
    set inst [lindex $pair 0]
    set master [strongest_master [$inst getMaster]]
    if {$master ne ""} {
      lappend upsized "$name [[$inst getMaster] getName]>[$master getName]"
      # The master is in every corner's library: one of them names it.
      replace_cell [get_cells $name] [lindex [get_lib_cells */[$master getName]] 0]
    }
  }
  return $upsized
}

# A cell other than a buffer or an inverter (a gate or a register) that is already the
# strongest of its kind and still drives more than its load or slew limit gets a
# buffer beside it that takes all its loads. r29e's
# second ECO stage left _13643_, a nor4_4, at 68.3 fF against its 65.0 fF limit, since
# repair, buffering by a straight tree, saw no miss there. Buffers and inverters are
# left to repair.
proc buffer_strongest_drivers {} {
  set buffered {}
  dict for {name pair} [electrical_drivers] {
    lassign $pair inst driver
    set master [$inst getMaster]
    if {[regexp {__(clk)?(buf|inv|dlygate|dlymetal)} [$master getName]] || [strongest_master $master] ne ""} {
      continue
    }
    set count [llength $buffered]
    insert_buffer -net [get_nets -of_objects $driver] \
      -buffer_cell [lindex [get_lib_cells */$::eco_split_buffer_cell] 0] \
      -location [lmap value [$inst getLocation] {ord::dbu_to_microns $value}] \
      -buffer_name eco_split_${::eco_stage}_$count -net_name eco_split_${::eco_stage}_net_$count
    lappend buffered "$name [$master getName]"
  }
  return $buffered
}

proc violations {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

set block [ord::get_db_block]
set keep_guides [expr {[info exists eco_keep_guides] && $eco_keep_guides}]
set drc [previous_stage_report]
for {set round 1} {$round <= $eco_rounds} {incr round} {
  # Fillers go first, since removing them after the incremental global route has
  # started leaves the parasitics inconsistent (EST-0104).
  remove_fillers
  extract_routed round_$round
  if {$keep_guides} {
    set segments [route_copy round_${round}_routes]
    set guides [guide_count]
    grt::read_segments $segments
    if {[guide_count] != $guides} {
      utl::error FLW 41 "reading the global routes changed the guides ($guides to [guide_count])"
    }
    if {![grt::have_routes]} {
      utl::error FLW 42 "the global router holds no routes after reading $segments"
    }
    puts "eco round $round: repair estimates changed nets on global routes of a copy without wires"
  }
  # Nets that repair changes take placement estimates until the next extraction. The
  # global-route estimates failed on nets that the previous round had routed again
  # (RSZ-0074), since their guides no longer reached every pin.
  if {!$keep_guides} {
    global_route -start_incremental {*}$congestion_args
  }
  estimate_parasitics -placement
  read_routed round_$round
  read_budgets
  # Slow wires on failing paths, slow leaf clock nets and the clock nets of late port
  # registers are routed again in corridors (corridors.tcl, which the stage's own
  # script sources). Their parasitics are then estimates, as for the nets that repair
  # changes, so a second extraction follows.
  set slow_nets {}
  if {$round == 1 && $eco_corridor_wire_delay > 0} {
    set slow_nets [slow_wire_nets $eco_corridor_wire_delay]
    puts "eco round 1: [llength $slow_nets] nets on failing paths with more than\
      $eco_corridor_wire_delay ns of wire routed again in corridors: [lmap net $slow_nets {$net getName}]"
    if {$eco_port_clock_offset > 0} {
      set port_nets [late_port_clock_nets $eco_port_clock_offset]
      puts "eco round 1: [llength $port_nets] clock nets of late port registers routed again in\
        corridors: [lmap net $port_nets {$net getName}]"
      set slow_nets [concat $slow_nets $port_nets]
    }
    if {$eco_corridor_slew_ratio > 0} {
      set detoured [detoured_slew_nets $eco_corridor_slew_ratio]
      puts "eco round 1: [llength $detoured] nets over the slew limit with more than\
        $eco_corridor_slew_ratio times their span of wire routed again in corridors: [lmap net $detoured {$net getName}]"
      set slow_nets [concat $slow_nets $detoured]
    }
    if {$eco_corridor_clock_slew > 0} {
      set clock_nets [slow_clock_nets $eco_corridor_clock_slew]
      puts "eco round 1: [llength $clock_nets] clock nets with a pin slower than $eco_corridor_clock_slew ns\
        routed again in corridors: [lmap net $clock_nets {$net getName}]"
      set slow_nets [concat $slow_nets $clock_nets]
    }
    if {$eco_corridor_clock_ratio > 0} {
      set detoured_clocks [detoured_clock_nets $eco_corridor_clock_ratio $eco_corridor_clock_span]
      puts "eco round 1: [llength $detoured_clocks] clock nets over $eco_corridor_clock_span um with more than\
        $eco_corridor_clock_ratio times their span of wire routed again in corridors: [lmap net $detoured_clocks {$net getName}]"
      set slow_nets [concat $slow_nets $detoured_clocks]
    }
    set slow_nets [lsort -unique $slow_nets]
    if {[llength $slow_nets]} {
      route_in_corridor $slow_nets
      extract_routed round_${round}_corridor
      estimate_parasitics -placement
      read_routed round_${round}_corridor
      # Reading a SPEF file drops the estimates of the nets that it lacks, so the nets
      # without wires would count no wire at all until repair changed them. On run r31's
      # route database the earliest core_clk port registers then read 3.55 ns at ss
      # with the side tree's detoured nets taken out of the extraction, and 4.54 ns
      # with those nets' parasitics scaled to a straight run (scratch trials).
      foreach net $slow_nets {
        if {[$net getWire] ne "NULL"} continue
        set sta_net [sta::find_net [$net getName]]
        if {$sta_net eq "NULL" || $sta_net eq ""} {
          utl::error FLW 43 "eco round 1: no timing net for [$net getName] to estimate"
        }
        est::estimate_parasitic_net $sta_net
      }
      read_budgets
    }
  }
  lassign [scene_slack $slow_corner max] setup_wns
  lassign [scene_slack $fast_corner min] hold_wns
  lassign [violations] slews capacitances
  puts [format "eco round %d: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance misses" \
    $round $setup_wns $hold_wns $slews $capacitances]

  # Nets that the route stage left in violation are routed again in the first round.
  set carried {}
  if {$round == 1} {
    set carried [unroute_violations $drc]
    puts "eco round 1: [llength $carried] nets in violation after the route stage"
  }
  set carried [concat $carried [lmap net $slow_nets {$net getName}]]
  if {$setup_wns >= 0 && $hold_wns >= 0 && $slews == 0 && $capacitances == 0 && ![llength $carried]} {
    filler_placement $fill_cells
    global_connect
    break
  }

  # repair on the extracted wires
  # Slew and load are repaired with a margin, since a net that is routed again comes
  # out longer than its estimate. Repaired to the limit, eight pins ended at 1.501 ns
  # against 1.5 ns after the last round (run r10).
  set before [layout_state]
  set old_nets [dict create]
  foreach net [$block getNets] {
    dict set old_nets [$net getName] 1
  }
  repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
  repair_timing -setup -skip_last_gasp -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $hold_margin
  # Hold repair comes after the slew repair, and one of its buffers drove 126 fF with
  # 1.87 ns of slew at the slow corner (run r25), so slew is repaired once more.
  if {$eco_repair_after_hold} {
    repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
  }
  if {$eco_upsize_drivers} {
    set upsized [upsize_electrical_drivers]
    puts "eco round $round: [llength $upsized] drivers of nets over the slew or load limit upsized: $upsized"
    if {[llength $upsized]} {
      repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
    }
    if {[info exists eco_split_buffer_cell]} {
      set buffered [buffer_strongest_drivers]
      puts "eco round $round: [llength $buffered] of the strongest gates over the slew or load limit buffered: $buffered"
    }
  }

  # Only new and resized cells move. Their neighbours are locked while the rows are
  # legalised, so that the routed wires around them stay valid.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [dict get $before $name] master location
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Every net with a pin that was added, moved, swapped or taken away loses its
  # wires and is routed again.
  set after [layout_state]
  set changed {}
  dict for {name old} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $old} {
      foreach {pin net} [lindex $old 3] {
        dict set changed $net 1
      }
    }
  }
  dict for {name new} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $new} {
      foreach {pin net} [lindex $new 3] {
        dict set changed $net 1
      }
    }
  }
  # The changed nets are routed again inside the guides of the route stage, and a
  # net that repair made takes the guides of the nets that it was cut from. An
  # incremental global route sees met5 over the blocks already full and sent such
  # nets round the stacks: in run r22 net8841, from a new slew buffer, came out at
  # 7,089 um for a span of 774 um, and the round ended at -5.698 ns from -0.852 ns.
  set rerouted 0
  set new_nets 0
  set unguided {}
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {$keep_guides && ![dict exists $old_nets $name]} {
      incr new_nets
      if {![copy_parent_guides $net $old_nets $before]} {
        lappend unguided $name
      }
    }
    incr rerouted
  }
  puts "eco round $round: [expr {[dict size $after] - [dict size $before]}] cells added,\
    $rerouted nets routed again, $new_nets of them new"
  if {[llength $unguided]} {
    utl::error FLW 37 "eco round $round: no guides for [llength $unguided] new nets: [lrange $unguided 0 9]"
  }
  if {!$keep_guides} {
    global_route -end_incremental -congestion_report_file $out/congestion_$round.rpt \
      {*}$congestion_args
  }
  set guided [add_rail_crossing_guides [concat [dict keys $changed] $carried]]
  puts "eco round $round: $guided nets given met2 guides across rails"

  set drc $out/drc_$round.rpt
  detailed_route -output_drc $drc -droute_end_iter $detail_route_iterations -verbose 1
  set antenna_round 0
  while {[check_antennas] && $antenna_round < $antenna_route_rounds} {
    repair_antennas -ratio_margin 10 {*}$congestion_args
    set drc $out/drc_${round}_antenna_$antenna_round.rpt
    detailed_route -output_drc $drc -droute_end_iter $detail_route_iterations -verbose 1
    incr antenna_round
  }
  set unrouted [unroute_violations $drc]
  if {[llength $unrouted]} {
    set guided [add_rail_crossing_guides $unrouted]
    puts "eco round $round: [llength $unrouted] nets in violation routed again, $guided with met2 guides"
    set drc $out/drc_${round}_again.rpt
    detailed_route -output_drc $drc -droute_end_iter $detail_route_iterations -verbose 1
  }
  filler_placement $fill_cells
  global_connect
}

# A net that stays in violation is routed once more in a guide that covers its pins'
# box on every layer. In run r23 three nets kept 26 shorts, where a slew buffer stood
# in a read gap that the copied guides reached only over the bank on met5.
# Where the box holds no free track, it is widened fourfold, at most twice (run r24).
set attempt 1
if {$keep_guides} {
  set margin $open_guide_margin
}
while {$keep_guides && $attempt <= 3} {
  set opened [open_guides $drc $margin]
  if {!$opened} break
  puts "eco: $opened nets in violation routed in open guides widened by $margin um"
  set drc $out/drc_open[expr {$attempt > 1 ? "_$attempt" : ""}].rpt
  detailed_route -output_drc $drc -droute_end_iter $detail_route_iterations -verbose 1
  set margin [expr {4 * $margin}]
  incr attempt
}
if {$keep_guides} {
  file copy -force $drc $out/drc_last.rpt
}
check_antennas -report_file $out/antenna.rpt
check_placement -verbose -report_file_name $out/check_placement.rpt

write_db [stage_db $eco_stage]
extract_routed final
read_routed final
read_budgets
write_reports_routed $out $eco_stage
if {$eco_budgets_after_extraction} {
  lassign [scene_slack $slow_corner min] hold_wns hold_tns
  puts [format "hold %s wns %.3f tns %.3f" $slow_corner $hold_wns $hold_tns]
}
