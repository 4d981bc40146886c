source flow/common/open.tcl
source flow/common/reports.tcl
set out [stage_dir cts]

# clock net of the flop that captures a macro's first read bit
proc capture_clock_net {inst} {
  set net [[$inst findITerm $::sram_capture_pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm CLK] ne "NULL"} {
      return [[[$iterm getInst] findITerm CLK] getNet]
    }
  }
  utl::error FLW 21 "[$inst getName] has no capture flop on $::sram_capture_pin"
}

open_stage stitch
set_dont_use [get_lib_cells $dont_use_cells]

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
  if {[llength $loads] <= $clock_gate_sinks} continue
  set loads [lsort -integer -index 2 $loads]
  set groups [expr {int(ceil([llength $loads] / double($clock_gate_sinks)))}]
  set per_group [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
    set x 0
    set y 0
    foreach member $members {
      incr x [lindex $member 1]
      incr y [lindex $member 2]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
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
puts "clock gates: $gates, now $gate_only_cell"
puts "clock tree nets: $tree_nets"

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

# clock tree
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_cell -buf_list $clock_buffer_cells \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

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
repair_clock_nets
detailed_placement

# setup, then hold with the shift paths free
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $out/check_placement.rpt

write_db [stage_db cts]
report_clock_skew > $out/clock_skew.rpt
report_clock_latency > $out/clock_latency.rpt
write_reports $out
