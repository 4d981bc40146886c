# pins by edge, each group where its logic sits
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set middle [expr {$die_height / 2}]
set column [format "%.2f-%.2f" [expr {($die_width - $centre_column) / 2}] [expr {($die_width + $centre_column) / 2}]]
set band [format "%.2f-%.2f" [expr {$middle - $edge_pin_band / 2}] [expr {$middle + $edge_pin_band / 2}]]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# clusters in on the west edge and roads out on the east edge, in a band about the
# middle that spans the gap between the stacks and the banks beside it
set_io_pin_constraint -pin_names [port_names {cl_*}] -region left:$band
set_io_pin_constraint -pin_names [port_names {road_*}] -region right:$band

# AHB-Lite on the north edge, above the slave in the centre column
set_io_pin_constraint -pin_names [port_names {H*}] -region top:$column

# scan and MBIST on the south edge, beside the clock and reset
set_io_pin_constraint -pin_names [port_names {scan_* test_mode bist_*}] -region bottom:$column

place_pins -hor_layers $pin_layer -ver_layers $vertical_pin_layer -min_distance 1 -min_distance_in_tracks
