source flow/common/open.tcl
source flow/common/reports.tcl
set out [stage_dir grt]

set ::clock_tree_built 1
open_stage cts
set_dont_use [get_lib_cells $dont_use_cells]
set_placement_padding -masters $tie_cell -left 1 -right 1

# global route
# Where the settings allow it, the route goes on with edges over capacity, which are
# then left to the detailed router and counted in the congestion reports.
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The global router takes met5 away above a block's met4 obstruction. Met5 resources
# fell from 102,353 to 53,513 with the partitions' obstruction, which left no way
# across them, and the banks' obstruction took another 83,216 away, so that the east
# stack gap's overflow crossed banks 3 and 6 and the detailed router left 892 touches
# of their inner met2 (run r07). For this stage only, the partitions and banks take a
# copy of their abstract without the met4 obstruction, with their timing views under
# the copy's name, and a region adjustment keeps met4 off them. They take the whole
# abstract back before the database is written, so that detailed routing and
# everything after it read the whole abstract. Over the blocks met5 is the only layer
# that detailed routing can use, so global routing leaves the share
# block_met5_adjustment of its tracks there free, for detailed routing to move nets
# between tracks.
proc routing_copy_of_lef {path master} {
  global out
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set in_obstruction 0
  set dropping 0
  foreach line $lines {
    if {[regexp {^\s*OBS\M} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set dropping [expr {$layer eq "met4"}]
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set dropping 0
    }
    if {!$dropping} {
      lappend kept $line
    }
  }
  set text [join $kept "\n"]
  regsub -all "(MACRO|END|FOREIGN)(\\s+)$master\\M" $text "\\1\\2${master}_global_route" text
  set copy $out/${master}_global_route.lef
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

proc routing_copy_of_view {path master corner} {
  global out
  set file [open $path]
  set text [read $file]
  close $file
  if {![regsub "cell \\(\"?$master\"?\\)" $text "cell (\"${master}_global_route\")" text]} {
    utl::error FLW 26 "$path has no cell $master"
  }
  regsub "library \\(\[^)\]*" $text "library (${master}_global_route_$corner" text
  set copy $out/${master}_global_route_$corner.lib
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

set swapped {}
set blocks {}
if {$partition_master ne ""} {
  lappend blocks $partition_master [lindex $macro_lefs end] [lindex [macro_libs $slow_corner] end] \
    [lindex [macro_libs $fast_corner] end]
}
if {$sram_lef in $macro_lefs} {
  lappend blocks $sram_master $sram_lef $sram_lib $sram_lib
}
foreach {master lef slow_view fast_view} $blocks {
  read_lef [routing_copy_of_lef $lef $master]
  read_liberty -corner $slow_corner [routing_copy_of_view $slow_view $master $slow_corner]
  read_liberty -corner $fast_corner [routing_copy_of_view $fast_view $master $fast_corner]
  set copy [[ord::get_db] findMaster ${master}_global_route]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    lappend swapped $inst $master
    $inst swapMaster $copy
    set box [$inst getBBox]
    set region [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    set_global_routing_region_adjustment $region -layer met4 -adjustment 1.0
    set_global_routing_region_adjustment $region -layer met5 -adjustment $block_met5_adjustment
  }
}
global_route -congestion_iterations $global_route_iterations -congestion_report_file $out/congestion.rpt {*}$congestion_args

# Repair on global-route parasitics, which routes the nets that it changes again, then
# a fresh global route. The incremental one left 32 edges over capacity in the
# partition, where the full one had none. At the top, a fresh route after repair took
# setup from -0.134 to -2.523 ns (trial p3 of run r14), so there only the nets that
# legalisation moves are routed again.
estimate_parasitics -global_routing
repair_design {*}$repair_design_args
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
if {$global_route_after_repair eq "incremental"} {
  global_route -start_incremental {*}$congestion_args
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt \
    {*}$congestion_args
} else {
  detailed_placement
  global_route -congestion_iterations $global_route_iterations \
    -congestion_report_file $out/congestion_repair.rpt {*}$congestion_args
}

# The fresh route takes other detours, which left slews of up to 3.3 ns in the
# partition, so a last repair runs on its wires and reroutes only what it changed.
estimate_parasitics -global_routing
if {$final_route_repair} {
  global_route -start_incremental
  repair_design {*}$repair_design_args
  repair_timing -setup -skip_last_gasp
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/congestion_final.rpt
  estimate_parasitics -global_routing
}
write_reports_routed $out global_route

# antennas
if {$antenna_repair_iterations > 0} {
  repair_antennas -iterations $antenna_repair_iterations -ratio_margin 30 {*}$congestion_args
}
check_antennas -report_file $out/antenna_global.rpt

foreach {inst master} $swapped {
  $inst swapMaster [[ord::get_db] findMaster $master]
}

write_db [stage_db grt]
