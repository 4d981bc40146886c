source flow/common/open.tcl
source flow/common/reports.tcl
set out [stage_dir pdn]

open_stage floorplan
connect_supplies

# met1 rails and met4 straps, with the straps as the partition's supply pins
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains Core -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid core -layers {met1 met4}
pdngen

check_supplies
write_db [stage_db pdn]
write_reports $out
