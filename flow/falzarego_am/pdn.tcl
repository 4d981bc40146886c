source flow/common/open.tcl
source flow/common/reports.tcl
set out [stage_dir pdn]

open_stage floorplan
connect_supplies

# core grid: met1 rails, met4 straps between the macros and met5 straps over the whole
# die, with the met5 straps as the supply pins on the west and east edges
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains Core -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $core_strap_width -pitch $core_strap_pitch \
  -offset [expr {$core_strap_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The banks' vccd1 and vssd1 rings and the partitions' met4 straps join the met5 straps
# that cross them.
define_pdn_grid -name banks -macro -cells $sram_master -voltage_domains Core \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid banks -layers {met4 met5}
define_pdn_grid -name partitions -macro -cells road_match -voltage_domains Core \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid partitions -layers {met4 met5}
pdngen

check_supplies
write_db [stage_db pdn]
write_reports $out
