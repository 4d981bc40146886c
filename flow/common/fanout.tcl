# Repair strings the loads of a net with thousands of sinks on one long chain of
# buffers. Such a net gets a tree by location instead: its sinks are binned on a grid,
# each bin gets a buffer at its sinks' centre, and the new buffers are binned again on
# the next, coarser grid. Each level is {bin_um cell}.
proc buffer_by_location {net_name prefix levels} {
  foreach level $levels {
    lassign $level bin cell
    set bins [dict create]
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
      if {[get_property $pin direction] ne "input"} continue
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      dict lappend bins "[expr {int($x / $bin)}],[expr {int($y / $bin)}]" [list $pin $x $y]
    }
    set count 0
    dict for {key sinks} $bins {
      if {[llength $sinks] < 2} continue
      set pins {}
      set x_sum 0.0
      set y_sum 0.0
      foreach sink $sinks {
        lassign $sink pin x y
        lappend pins $pin
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
      }
      set centre [list [expr {$x_sum / [llength $sinks]}] [expr {$y_sum / [llength $sinks]}]]
      insert_buffer -net $net_name -load_pins $pins -buffer_cell $cell -location $centre \
        -buffer_name ${prefix}_buffer -net_name ${prefix}_net
      incr count
    }
    puts "$net_name: $count $cell at $bin um"
  }
}

# the net that an input port's buffer drives
proc port_buffer_net {port_name} {
  set port_net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach load [$port_net getITerms] {
    if {![$load isInputSignal]} continue
    foreach output [[$load getInst] getITerms] {
      if {[$output isOutputSignal]} {
        return [[$output getNet] getName]
      }
    }
  }
  utl::error FLW 5 "$port_name drives no buffer"
}

# Each port's buffer goes to the core edge beside its pin and stays there through
# global placement, so that the long wire inside is driven by a cell that repair can
# size, not by the outside driver across the whole distance.
proc pin_port_buffers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} continue
    set pin_box [[lindex $bpins 0] getBBox]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ne $::port_buffer_cell} continue
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set x [expr {max([$core xMin], min([$pin_box xMin], [$core xMax] - $width))}]
      set y [expr {max([$core yMin], min([$pin_box yMin], [$core yMax] - $height))}]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  utl::info FLW 6 "$count port buffers placed at their pins"
}
