# usage: sta -no_init -exit scripts/scan_chains.tcl, with TOP, NETLIST and LIBS set,
# PARTITION_NETLISTS for a level holding partitions, and CHAINS_FILE for the chain list
proc stop {message} {
  puts "SCAN CHAINS FAIL: $message"
  exit 1
}

foreach name {TOP NETLIST LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set top $::env(TOP)
set partition_netlists {}
if {[info exists ::env(PARTITION_NETLISTS)]} {
  set partition_netlists $::env(PARTITION_NETLISTS)
}
set max_length 500
if {[info exists ::env(MAX_CHAIN_LENGTH)]} {
  set max_length $::env(MAX_CHAIN_LENGTH)
}
set scan_enable scan_en

# read and link
foreach path [concat $::env(LIBS) $partition_netlists $::env(NETLIST)] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist [concat $partition_netlists $::env(NETLIST)] {
  if {[catch {read_verilog $netlist} message]} {
    stop "$netlist not read: $message"
  }
}
if {[catch {link_design $top} message] || [sta::top_instance] eq "NULL"} {
  stop "$top not linked"
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Cells without a model are allowed only if they have no signal pins (tap and fill cells).
set partitions {}
set iterator [[sta::top_instance] child_iterator]
while {[$iterator has_next]} {
  set inst [$iterator next]
  if {![$inst is_leaf]} {
    lappend partitions [get_full_name $inst]
  }
}
$iterator finish
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set inst [$iterator next]
  if {[$inst liberty_cell] eq "NULL" && [llength [get_pins -quiet -of_objects $inst]] > 0} {
    fail "no model for [get_full_name $inst] ([[$inst cell] name])"
  }
}
$iterator finish
if {$failures > 0} {
  stop "netlist of $top is incomplete"
}

# kind of each cell, by its library view
set kinds [dict create]
proc cell_kind {inst} {
  global kinds
  set lib_cell [$inst liberty_cell]
  if {$lib_cell eq "NULL"} {
    return none
  }
  set name [$lib_cell name]
  if {![dict exists $kinds $name]} {
    set kind other
    if {[get_property $lib_cell is_buffer]} {
      set kind buffer
    } elseif {[get_property $lib_cell is_inverter]} {
      set kind inverter
    } elseif {[$lib_cell find_liberty_port SCD] ne "NULL"} {
      set kind scan
    } elseif {[$lib_cell find_liberty_port GCLK] ne "NULL"} {
      set kind gate
    }
    dict set kinds $name $kind
  }
  return [dict get $kinds $name]
}

proc net_key {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return [get_full_name $pin]
  }
  return $net
}

set driver_of [dict create]
proc driver {pin} {
  global driver_of
  set net [net_key $pin]
  if {[dict exists $driver_of $net]} {
    return [dict get $driver_of $net]
  }
  set drivers {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_driver]} {
      lappend drivers $other
    }
  }
  $iterator finish
  set found NULL
  if {[llength $drivers] == 1} {
    set found [lindex $drivers 0]
  }
  dict set driver_of $net $found
  return $found
}

proc input_pin {inst} {
  return [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
}

# Source of a pin through buffers and inverters, with the inversion on the way.
set source_of [dict create]
proc source {pin} {
  global source_of
  set net [net_key $pin]
  if {![dict exists $source_of $net]} {
    dict set source_of $net [trace_source $pin]
  }
  return [dict get $source_of $net]
}

proc trace_source {pin} {
  set inverted 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set from [driver $pin]
    if {$from eq "NULL" || [$from is_top_level_port]} {
      return [list $from $inverted]
    }
    set inst [$from instance]
    switch [cell_kind $inst] {
      buffer {}
      inverter {set inverted [expr {!$inverted}]}
      default {return [list $from $inverted]}
    }
    set pin [input_pin $inst]
  }
  return [list NULL $inverted]
}

proc pin_label {pin} {
  if {$pin eq "NULL"} {
    return "no single driver"
  }
  return [get_full_name $pin]
}

# Clock of a flop, through the clock tree and its gates. A flop behind an odd number of
# inverters is named with its falling edge, so that a chain mixing edges is caught too.
set clock_of [dict create]
proc clock_port {flop} {
  global clock_of
  set pin [$flop find_pin CLK]
  set inverted 0
  set seen {}
  while 1 {
    lassign [source $pin] from flip
    set inverted [expr {$inverted ^ $flip}]
    if {$from eq "NULL"} {
      set port none
      break
    }
    set key [get_full_name $from]
    if {[dict exists $clock_of $key]} {
      lassign [dict get $clock_of $key] port rest
      set inverted [expr {$inverted ^ $rest}]
      break
    }
    lappend seen $key $inverted
    if {[$from is_top_level_port]} {
      set port $key
      break
    }
    set inst [$from instance]
    if {[cell_kind $inst] ne "gate"} {
      set port none
      break
    }
    set pin [$inst find_pin CLK]
  }
  foreach {key before} $seen {
    dict set clock_of $key [list $port [expr {$inverted ^ $before}]]
  }
  if {$inverted && $port ne "none"} {
    return "$port/falling"
  }
  return $port
}

# chains, each walked back from its scan output
set chain_count [llength [get_ports -quiet {scan_in[*]}]]
if {$chain_count == 0 || $chain_count != [llength [get_ports -quiet {scan_out[*]}]]} {
  stop "$top has no matching scan_in and scan_out buses"
}
set top_inst [sta::top_instance]
set on_chain [dict create]
set lengths {}
set list_lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pin [$top_inst find_pin "scan_out\[$chain\]"]
  set flops {}
  set inverted 0
  set broken ""
  while 1 {
    lassign [source $pin] from flip
    set inverted [expr {$inverted ^ $flip}]
    if {$from eq "NULL"} {
      set broken "[pin_label $from] at [get_full_name $pin]"
      break
    }
    if {[$from is_top_level_port]} {
      if {[get_full_name $from] ne "scan_in\[$chain\]"} {
        set broken "reaches port [get_full_name $from]"
      }
      break
    }
    set inst [$from instance]
    set name [get_full_name $inst]
    set output [$from port_name]
    if {[cell_kind $inst] ne "scan" || $output ni {Q Q_N}} {
      set broken "driven by [get_full_name $from] ([[$inst cell] name]) at [get_full_name $pin]"
      break
    }
    if {[dict exists $on_chain $name]} {
      set broken "meets $name a second time (chain [dict get $on_chain $name])"
      break
    }
    if {$output eq "Q_N"} {
      set inverted [expr {!$inverted}]
    }
    dict set on_chain $name $chain
    set flops [linsert $flops 0 $inst]
    set pin [$inst find_pin SCD]
  }
  if {$broken ne ""} {
    fail "chain $chain broken, $broken"
    continue
  }
  set length [llength $flops]
  if {$length == 0} {
    fail "chain $chain holds no flop"
    continue
  }
  if {$length > $max_length} {
    fail "chain $chain holds $length flops, more than $max_length"
  }

  set clocks {}
  foreach flop $flops {
    set clock [clock_port $flop]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
  }
  if {[llength $clocks] != 1 || $clocks eq "none"} {
    fail "chain $chain is clocked from {$clocks}"
  }

  # scan enable and synchronisers
  for {set index 0} {$index < $length} {incr index} {
    set flop [lindex $flops $index]
    lassign [source [$flop find_pin SCE]] from flip
    if {$from eq "NULL" || ![$from is_top_level_port] || [get_full_name $from] ne $scan_enable || $flip} {
      fail "[get_full_name $flop]/SCE comes from [pin_label $from], not from $scan_enable"
    }
    if {[string match *first_stage_reg [get_full_name $flop]]} {
      set next [lindex $flops [expr {$index + 1}]]
      if {$next eq ""} {
        fail "chain $chain ends on synchroniser first stage [get_full_name $flop]"
      } elseif {[lindex [source [$next find_pin D]] 0] ne [$flop find_pin Q]} {
        fail "chain $chain follows synchroniser first stage [get_full_name $flop] with [get_full_name $next]"
      }
    }
  }

  set names [lmap flop $flops {get_full_name $flop}]
  set through {}
  foreach partition $partitions {
    if {[lsearch -glob $names "$partition/*"] >= 0} {
      lappend through $partition
    }
  }
  set line "chain $chain [join $clocks ,] $length flops"
  if {$inverted} {
    append line " inverting"
  }
  if {$through ne ""} {
    append line " through [join $through ,]"
  }
  puts "$line, [lindex $names 0] .. [lindex $names end]"
  lappend lengths $length
  lappend list_lines "$chain $length $inverted"
}

# flops on no chain
set scan_flops 0
set off_chain 0
foreach register [all_registers -edge_triggered] {
  set kind [cell_kind $register]
  set name [get_full_name $register]
  if {$kind eq "scan"} {
    incr scan_flops
    if {![dict exists $on_chain $name]} {
      incr off_chain
      if {$off_chain <= 20} {
        fail "$name is on no chain"
      }
    }
  } elseif {[string match sky130_fd_sc_hd__*df* [[$register cell] name]]} {
    fail "$name is no scan flop"
  }
}

if {$off_chain > 20} {
  fail "[expr {$off_chain - 20}] more scan flops are on no chain"
}

# partitions reached
foreach partition $partitions {
  set count [llength [lsearch -all -glob [dict keys $on_chain] "$partition/*"]]
  if {$count == 0} {
    fail "partition $partition is reached by no chain"
  } else {
    puts "partition $partition: $count flops on chains"
  }
}

if {$lengths ne ""} {
  puts "chains $chain_count, scan flops $scan_flops, on chains [dict size $on_chain],\
    longest [tcl::mathfunc::max {*}$lengths], shortest [tcl::mathfunc::min {*}$lengths]"
}
if {$failures > 0} {
  puts "SCAN CHAINS FAIL: $failures"
  exit 1
}
if {[info exists ::env(CHAINS_FILE)]} {
  set stream [open $::env(CHAINS_FILE) w]
  puts $stream [join $list_lines \n]
  close $stream
}
puts "SCAN CHAINS PASS"
