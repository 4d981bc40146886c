source flow/common/open.tcl
source flow/common/reports.tcl
set out [stage_dir eco]

set ::clock_tree_built 1
open_stage route
set_dont_use [get_lib_cells $dont_use_cells]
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
proc unroute_violations {report} {
  set names [dict create]
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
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

# the route stage's last marker report
proc route_stage_report {} {
  set reports [glob -nocomplain [stage_dir route]/drc*.rpt]
  if {![llength $reports]} {
    utl::error FLW 32 "the route stage left no marker report"
  }
  return [lindex [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} $reports] end]
}

proc violations {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

set block [ord::get_db_block]
for {set round 1} {$round <= $eco_rounds} {incr round} {
  # Fillers go first, since removing them after the incremental global route has
  # started leaves the parasitics inconsistent (EST-0104).
  remove_fillers
  extract_routed round_$round
  # Nets that repair changes take placement estimates until the next extraction. The
  # global-route estimates failed on nets that the previous round had routed again
  # (RSZ-0074), since their guides no longer reached every pin.
  # The incremental routes read the blocks' whole abstracts. Run on r19's route with
  # the global-route stage's routing copies and half of met5 kept free over the
  # blocks, this round ended at -16.827 ns instead of r19's -4.292 ns, and with all of
  # met5 given to the router at -1.163 ns but with 20 shorts and spacings left over
  # the blocks (run r21 and its trials).
  global_route -start_incremental {*}$congestion_args
  estimate_parasitics -placement
  read_routed round_$round
  lassign [scene_slack $slow_corner max] setup_wns
  lassign [scene_slack $fast_corner min] hold_wns
  lassign [violations] slews capacitances
  puts [format "eco round %d: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance misses" \
    $round $setup_wns $hold_wns $slews $capacitances]

  # Nets that the route stage left in violation are routed again in the first round.
  set carried {}
  if {$round == 1} {
    set carried [unroute_violations [route_stage_report]]
    puts "eco round 1: [llength $carried] nets in violation after the route stage"
  }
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
  repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
  repair_timing -setup -skip_last_gasp -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $hold_margin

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
  set rerouted 0
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "eco round $round: [expr {[dict size $after] - [dict size $before]}] cells added, $rerouted nets routed again"
  global_route -end_incremental -congestion_report_file $out/congestion_$round.rpt \
    {*}$congestion_args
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
    detailed_route -output_drc $out/drc_${round}_again.rpt -droute_end_iter $detail_route_iterations -verbose 1
  }
  filler_placement $fill_cells
  global_connect
}
check_antennas -report_file $out/antenna.rpt
check_placement -verbose -report_file_name $out/check_placement.rpt

write_db [stage_db eco]
extract_routed final
read_routed final
write_reports_routed $out eco
