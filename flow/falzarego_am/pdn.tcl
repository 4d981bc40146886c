source flow/common/open.tcl
source flow/common/reports.tcl
set out [stage_dir pdn]

open_stage floorplan
set block [ord::get_db_block]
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

# Only the ends of the straps at the west and east edges are supply pins, since the top
# is fed there. pdngen also gave each pin a box over its whole strap, which the IR
# analysis took as an ideal supply along the strap, and pins of strap pieces between
# macros near the south edge.
set die [$block getDieArea]
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept 0
      foreach box [$bpin getBoxes] {
        set at_edge [expr {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax]}]
        if {$at_edge && [$box getDX] < [$die dx] / 2} {
          incr kept
        } else {
          odb::dbBox_destroy $box
        }
      }
      if {!$kept} {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

check_supplies
write_db [stage_db pdn]
write_reports $out
