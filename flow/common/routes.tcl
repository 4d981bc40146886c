# Global routes for repair in an ECO stage (eco.tcl): a copy of the routed design loses
# its wires and guides, so that the global router routes every net, and its routes are
# written for the stage to read.
source flow/common/open.tcl

read_db $::env(ROUTES_DB)
set_routing_layers -signal met1-$::top_routing_layer -clock met3-$::top_routing_layer
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $global_route_iterations {*}$congestion_args
grt::write_segments $::env(ROUTES_FILE)
