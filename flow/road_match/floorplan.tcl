source flow/common/open.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
set out [stage_dir floorplan]

read_technology
read_libraries [list $slow_corner $fast_corner]
read_verilog build/$level/synth/netlist.v
link_design $level
read_flow_constraints
source $platform_dir/setRC.tcl

insert_scan_flops $scan_enable_port
check_constraints

# outline
lassign $die_size die_width die_height
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/make_tracks.tcl

set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set height [ord::dbu_to_microns [[$block getDieArea] dy]]
set centre [expr {$height / 2}]
puts [format "die %.2f x %.2f um" $width $height]

# mask pins on the west edge, which faces the bank stack
# Bits 31:0 come from the upper macro of the stack and 63:32 from the lower one, so
# they spread up and down from the middle of the edge, where the read gap lies.
set pitch [expr {$mask_pin_span * $height / 64}]
for {set bit 0} {$bit < 64} {incr bit} {
  if {$bit < 32} {
    set y [expr {$centre + ($bit + 0.5) * $pitch}]
  } else {
    set y [expr {$centre - ($bit - 31.5) * $pitch}]
  }
  place_pin -pin_name "lookup_mask\[$bit\]" -layer $pin_layer \
    -location [list [expr {$pin_depth / 2}] [track_y $pin_layer $y]] \
    -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
}

# clock in the middle of the east edge, which faces the centre column
place_pin -pin_name core_clk -layer $pin_layer \
  -location [list [expr {$width - $pin_depth / 2}] [track_y $pin_layer $centre]] \
  -pin_size [list $pin_depth $pin_width] -force_to_die_boundary

# taps
tapcell -distance 14 -tapcell_master $tap_cell

write_db [stage_db floorplan]
write_reports $out
