# usage: sta -no_init -exit scripts/handoff/read_sdc.tcl, with CHECK_LIBS, CHECK_NETLISTS,
# CHECK_TOP and CHECK_SDC set
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
puts "LIBRARIES READ"

foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)
read_sdc $::env(CHECK_SDC)
puts "SDC READ clocks [llength [all_clocks]]"
