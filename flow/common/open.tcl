source flow/common/kit.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl
set build_dir build/$level
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}

# Slew and load margin (%) of the repairs before detailed routing, and the longest wire
# that they leave unbuffered (um), which a level may set.
if {![info exists repair_design_margin]} {
  set repair_design_margin 0
}
set repair_design_args [list -slew_margin $repair_design_margin -cap_margin $repair_design_margin]
if {[info exists repair_design_max_wire_length]} {
  lappend repair_design_args -max_wire_length $repair_design_max_wire_length
}

# Runs must repeat exactly, so each level pins its thread count.
set_thread_count $flow_threads

# Where the level lets global routing leave edges over capacity, every global route and
# antenna repair of its stages does so, the incremental ones in the ECO included:
# without it, r19's first ECO round spent over 20 minutes in the maze router, and a
# repair that did not allow it left guides that detailed routing refused (DRT-0352).
set congestion_args {}
if {$global_route_overflow} {
  set congestion_args -allow_congestion
}

proc read_technology {} {
  global tech_lef cell_lef macro_lefs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

proc read_libraries {corner_list} {
  global cell_lib macro_libs
  define_corners {*}$corner_list
  foreach corner $corner_list {
    read_liberty -corner $corner $cell_lib($corner)
    foreach lib [macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc stage_dir {stage} {
  global build_dir
  file mkdir $build_dir/$stage
  return $build_dir/$stage
}

proc stage_db {stage} {
  global build_dir level
  return $build_dir/$stage/$level.odb
}

# a stage reads its predecessor's database, the slow and fast corners and the flow SDC
proc open_stage {previous} {
  global slow_corner fast_corner flow_sdc platform_dir
  read_libraries [list $slow_corner $fast_corner]
  read_db [stage_db $previous]
  read_flow_constraints
  source $platform_dir/setRC.tcl
  set_routing_layers -signal met1-$::top_routing_layer -clock met3-$::top_routing_layer
}

# A warning while the SDC is read stops the flow, since a name that matches nothing
# would leave its constraint unapplied without an error.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  if {[regexp -nocase -line {^.*warning.*$} $log line]} {
    utl::error FLW 1 "$sdc: $line"
  }
}

# The flow reads the functional SDC with the test ports left free, so that repair
# buffers their trees and hold repair sees the shift paths. Sign-off's modes hold them
# by case analysis instead. Here they get an early input delay, so that their paths are
# timed rather than unconstrained.
proc read_flow_constraints {} {
  global flow_sdc test_ports
  read_constraints $flow_sdc
  foreach port $test_ports {
    unset_case_analysis [get_ports $port]
    set_input_delay -clock core_clk -max 2.0 [get_ports $port]
    set_input_delay -clock core_clk -min 0.5 [get_ports $port]
  }
}

# nearest routing track of a horizontal layer
proc track_y {layer_name y} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set target [ord::microns_to_dbu $y]
  set best {}
  foreach track [[$block findTrackGrid $layer] getGridY] {
    if {$best eq "" || abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [ord::dbu_to_microns $best]
}

# Parasitics of the routed wires at one corner. The extractor rewrites the wires that
# it orders, and the detailed router then stops on them (DRT-1010), so a session that
# routes again extracts in a session of its own (extract.tcl).
proc extract_spef {corner spef} {
  global extraction_rules cut_resistance
  foreach {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules($corner)
  write_spef $spef
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1|VDD)$} -power
  add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1|VSS)$} -ground
  global_connect
}

# every supply pin on a net, and every net joined to the grid
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        utl::warn FLW 2 "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
        incr open
      }
    }
  }
  if {$open} {
    utl::error FLW 3 "$open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [file join [stage_dir pdn] $net.grid.rpt]
  }
}

# Unclocked registers, unconstrained endpoints and loops stop the flow. Until the chains
# are stitched, the scan outputs are driven by ties or by a partition's untimed pin, so
# they alone may be unconstrained.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set log [utl::teeStringEnd]
  set faults {}
  foreach line [split $log "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match {Warning: There are * unconstrained endpoints.} $line]} continue
    if {[string match {scan_out\[*\]} $line]} continue
    lappend faults $line
  }
  if {[llength $faults]} {
    utl::error FLW 4 "check_setup: [join [lrange $faults 0 9] {, }]"
  }
}

# every macro inside the core, on the manufacturing grid, and clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst} break
      set box2 [$other getBBox]
      if {[$box xMin] < [$box2 xMax] && [$box xMax] > [$box2 xMin] && [$box yMin] < [$box2 yMax] && [$box yMax] > [$box2 yMin]} {
        lappend faults "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    utl::error FLW 6 [join $faults {, }]
  }
}
