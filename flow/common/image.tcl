# Runs in the GUI (offscreen), where save_image needs an explicit area.
read_db $::env(DB)

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set width [expr {min(2000, max(800, int([ord::dbu_to_microns [$die dx]])))}]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width $width $::env(IMAGE)
exit
