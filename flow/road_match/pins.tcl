# The free pins go to the east edge, facing the centre column, once the cells show
# where each one is needed.
set east_pins {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![string match lookup_mask* $name] && $name ne "core_clk"} {
    lappend east_pins $name
  }
}
set_io_pin_constraint -pin_names $east_pins -region right:*
place_pins -hor_layers $pin_layer -ver_layers met2
