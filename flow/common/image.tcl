# Runs in the GUI (offscreen), where save_image needs an explicit area.
read_db $::env(DB)

# The congestion map needs the global route in memory, so the route is run again on
# the stage's database with the level's settings.
if {[info exists ::env(CONGESTION)]} {
  source flow/common/open.tcl
  set_routing_layers -signal met1-$::top_routing_layer -clock met3-$::top_routing_layer
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing rebuild
}

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set width [expr {min(2000, max(800, int([ord::dbu_to_microns [$die dx]])))}]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width $width $::env(IMAGE)
exit
