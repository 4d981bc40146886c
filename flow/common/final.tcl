source flow/common/open.tcl
set out [stage_dir final]

# the last ECO stage, as the Makefile names it
if {![info exists ::env(FINAL_FROM)]} {
  utl::error FLW 35 "FINAL_FROM names no ECO stage"
}
read_db [stage_db $::env(FINAL_FROM)]
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
