source flow/common/open.tcl
source flow/common/reports.tcl
set out [stage_dir stitch]

open_stage place
if {![info exists scan_enter_ungated]} {
  set scan_enter_ungated 0
}
set_dont_use [get_lib_cells $dont_use_cells]
set block [ord::get_db_block]

# scan flops of one clock, with the places of their cells
proc domain_flops {clock_name} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock_name] -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] eq "NULL"} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $flops
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# A synchroniser's first stage may feed only its second stage, so the second stage
# follows it in the chain, and no chain ends on a first stage.
proc second_stage {inst} {
  set nets [list [output_net $inst]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set other [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [$other findITerm SCD] ne "NULL"} {
        return $other
      }
      if {[string match *__buf_* [[$other getMaster] getName]]} {
        lappend nets [[$other findITerm X] getNet]
      }
    }
  }
  utl::error FLW 20 "[$inst getName] drives no second stage"
}

# flops walked in rows of row_um, alternately west to east and back
proc walk_rows {flops row_um} {
  set row [ord::microns_to_dbu $row_um]
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $row}] $flop
  }
  set walk {}
  set east 1
  foreach key [lsort -integer [dict keys $rows]] {
    set order [expr {$east ? "-increasing" : "-decreasing"}]
    lappend walk {*}[lsort -integer $order -index 1 [dict get $rows $key]]
    set east [expr {!$east}]
  }
  return $walk
}

# Each clock's flops are cut into slabs of equal count by height, one slab a chain.
# Where the level sets scan_by_side, the flops west and east of the centre column each
# take a chain of their own first, topped up with the centre flops nearest them and
# walked after them, so that such a chain crosses a partition column only on its way
# out and back. Chains by height alone crossed the columns in every row that held
# flops on both sides.
proc order_chains {flops chains row_um} {
  global scan_by_side centre_column
  set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]
  set groups {}
  if {$scan_by_side && $chains > 2} {
    set die_width [[[ord::get_db_block] getDieArea] dx]
    set west_edge [expr {($die_width - [ord::microns_to_dbu $centre_column]) / 2}]
    set east_edge [expr {$die_width - $west_edge}]
    set west {}
    set east {}
    set centre {}
    foreach flop $flops {
      set x [lindex $flop 1]
      if {$x < $west_edge} {
        lappend west $flop
      } elseif {$x > $east_edge} {
        lappend east $flop
      } else {
        lappend centre $flop
      }
    }
    if {[llength $west] > $per_chain || [llength $east] > $per_chain} {
      utl::error FLW 25 "[llength $west] flops west and [llength $east] east, more than a chain of $per_chain"
    }
    set centre [lsort -integer -index 1 $centre]
    set west_fill [expr {$per_chain - [llength $west]}]
    set east_fill [expr {$per_chain - [llength $east]}]
    lappend groups [list $west [lrange $centre 0 [expr {$west_fill - 1}]]]
    lappend groups [list $east [lrange $centre end-[expr {$east_fill - 1}] end]]
    set flops [lrange $centre $west_fill end-$east_fill]
    set chains [expr {$chains - 2}]
    set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]
  }
  set flops [lsort -integer -index 2 $flops]
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend groups [list [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]]
  }

  set ordered {}
  foreach group $groups {
    set walk {}
    foreach part $group {
      lappend walk {*}[walk_rows $part $row_um]
    }
    lappend ordered [lmap flop $walk {lindex $flop 0}]
  }
  return $ordered
}

# the net inside an input port, behind the port's buffer where it has one
proc scan_input_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
    return [buffer_scan_input $bterm $net]
  }
  foreach load [$net getITerms] {
    if {[[$load getInst] getMaster] eq [[ord::get_db] findMaster $::port_buffer_cell]} {
      return [[[$load getInst] findITerm X] getNet]
    }
  }
  if {[llength [$net getITerms]] == 0} {
    return [buffer_scan_input $bterm $net]
  }
  return $net
}

# A scan input that the RTL left unread has a net with no load, which buffer_ports
# passes by, and a scan output that the RTL tied has a tie for its driver, so both get
# their port buffer here, beside their pin.
proc port_buffer {bterm input output} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $::port_buffer_cell]
  # Names without brackets, since a bracket inside a name broke the parasitics' pin
  # references (scan_in\[2\]_buffer:A).
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$pin_box xMin], [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min([$pin_box yMin], [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc buffer_scan_input {bterm net} {
  set name [string map {[ _ ] {}} [$bterm getName]]
  set inside [odb::dbNet_create [ord::get_db_block] "${name}_buffered"]
  port_buffer $bterm $net $inside
  return $inside
}

# The chain's last flop drives the output port through the port's buffer, in place of
# the tie cell that the RTL left there. A port without a buffer gets one.
proc drive_scan_output {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  set driver {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] getName] eq $::port_buffer_cell} {
    set input [$inst findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    if {[llength [$old getITerms]] != 1 || [llength [$old getBTerms]] != 0} {
      return
    }
    set inst [[lindex [$old getITerms] 0] getInst]
    odb::dbNet_destroy $old
  } else {
    $driver disconnect
    port_buffer $bterm $net $port_net
  }

  # the tie, once nothing else takes its output
  if {[[$inst getMaster] getName] ne $::tie_cell} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  odb::dbInst_destroy $inst
}

# The synchronisers' first-stage nets are held from repair, and are released only
# while the chains are stitched.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held_nets $net
    $net setDoNotTouch 0
  }
}

# With scan_enter_ungated, a chain enters at the first of its flops that no clock gate
# drives, moved to the front, so that its scan input's first register hangs on the
# clock tree like the other port registers. Chain 41 of run r28 entered at
# host_words[255], behind bank 7's port-0 gate south of the bank, which the gate tree
# clocked 0.67 ns after the port registers' mean at the slow corner. A synchroniser's
# stages keep their places.
proc gated {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
      return 1
    }
  }
  return 0
}

proc enter_ungated {linked firsts seconds} {
  for {set i 0} {$i < [llength $linked]} {incr i} {
    set inst [lindex $linked $i]
    set name [$inst getName]
    if {![gated $inst] && ![dict exists $firsts $name] && $name ni $seconds} {
      return [concat [list $inst] [lreplace $linked $i $i]]
    }
  }
  utl::error FLW 38 "a scan chain of [llength $linked] flops has no ungated flop to enter at"
}

# stitch each clock's chains
set report [open $out/chains.rpt w]
foreach domain $scan_chains {
  lassign $domain clock_name chains first_port
  set flops [domain_flops $clock_name]
  set firsts {}
  set seconds {}
  foreach flop $flops {
    set inst [lindex $flop 0]
    if {[string match *first_stage_reg* [$inst getName]]} {
      dict set firsts [$inst getName] [second_stage $inst]
      lappend seconds [[second_stage $inst] getName]
    }
  }
  set chain_flops {}
  foreach flop $flops {
    if {[[lindex $flop 0] getName] ni $seconds} {
      lappend chain_flops $flop
    }
  }

  set chain_index $first_port
  foreach chain [order_chains $chain_flops $chains $scan_row_um] {
    set linked {}
    foreach inst $chain {
      lappend linked $inst
      if {[dict exists $firsts [$inst getName]]} {
        lappend linked [dict get $firsts [$inst getName]]
      }
    }
    if {$scan_enter_ungated} {
      set linked [enter_ungated $linked $firsts $seconds]
    }
    set previous [scan_input_net "scan_in\[$chain_index\]"]
    foreach inst $linked {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [output_net $inst]
    }
    drive_scan_output "scan_out\[$chain_index\]" $previous
    puts $report "chain $chain_index $clock_name [llength $linked] flops [[lindex $linked 0] getName] .. [[lindex $linked end] getName]"
    incr chain_index
  }
}
close $report
puts [exec cat $out/chains.rpt]

# A buffer that placement's repair put before a scan input drives nothing once the
# chains are stitched: run r29's stitch stage left place8153 (a buf_2 on
# survivor_words[304]) so, with its one-pin net, through to its final layout. Such
# buffers go, as long as removing one leaves another so.
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed {}
  while {1} {
    set found {}
    foreach inst [$block getInsts] {
      if {![regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      set output [$inst findITerm X]
      set net [$output getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
        lappend found $inst
      }
    }
    if {![llength $found]} {
      return $removed
    }
    foreach inst $found {
      lappend removed [$inst getName]
      set net [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}
set removed [remove_unloaded_buffers]
puts "[llength $removed] buffers that drove nothing removed: $removed"

foreach net $held_nets {
  $net setDoNotTouch 1
}
connect_supplies

# the new scan nets are repaired and the cells legalised again
estimate_parasitics -placement
repair_design {*}$repair_design_args
detailed_placement
check_placement -verbose -report_file_name $out/check_placement.rpt

write_db [stage_db stitch]
write_reports $out
