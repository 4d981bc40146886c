# The global router takes met5 away above a block's met4 obstruction. Met5 resources
# fell from 102,353 to 53,513 with the partitions' obstruction, which left no way
# across them, and the banks' obstruction took another 83,216 away, so that the east
# stack gap's overflow crossed banks 3 and 6 and the detailed router left 892 touches
# of their inner met2 (run r07). While the global router works, the partitions and
# banks take a copy of their abstract without the met4 obstruction, with their timing
# views under the copy's name, and a region adjustment keeps met4 off them. They take
# the whole abstract back before detailed routing and before a database is written.
# Over the blocks met5 is the only layer that detailed routing can use, so global
# routing leaves the share block_met5_adjustment of its tracks there free, for detailed
# routing to move nets between tracks.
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

# master, abstract, slow view and fast view of each kind of block at this level
proc routing_blocks {} {
  global partition_master macro_lefs slow_corner fast_corner sram_lef sram_master sram_lib
  set blocks {}
  if {$partition_master ne ""} {
    lappend blocks $partition_master [lindex $macro_lefs end] [lindex [macro_libs $slow_corner] end] \
      [lindex [macro_libs $fast_corner] end]
  }
  if {$sram_lef in $macro_lefs} {
    lappend blocks $sram_master $sram_lef $sram_lib $sram_lib
  }
  return $blocks
}

# The copies are read, and the region adjustments set, once a session.
set routing_swapped {}
set routing_copies_read 0
proc use_routing_copies {} {
  global routing_swapped routing_copies_read slow_corner fast_corner block_met5_adjustment
  foreach {master lef slow_view fast_view} [routing_blocks] {
    if {!$routing_copies_read} {
      read_lef [routing_copy_of_lef $lef $master]
      read_liberty -corner $slow_corner [routing_copy_of_view $slow_view $master $slow_corner]
      read_liberty -corner $fast_corner [routing_copy_of_view $fast_view $master $fast_corner]
    }
    set copy [[ord::get_db] findMaster ${master}_global_route]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      lappend routing_swapped $inst $master
      $inst swapMaster $copy
      if {!$routing_copies_read} {
        set box [$inst getBBox]
        set region [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        set_global_routing_region_adjustment $region -layer met4 -adjustment 1.0
        set_global_routing_region_adjustment $region -layer met5 -adjustment $block_met5_adjustment
      }
    }
  }
  set routing_copies_read 1
}

proc use_full_abstracts {} {
  global routing_swapped
  foreach {inst master} $routing_swapped {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  set routing_swapped {}
}
