source flow/common/open.tcl
set out [stage_dir final]

if {[info exists last_eco_stage]} {
  read_db [stage_db $last_eco_stage]
} else {
  read_db [stage_db eco]
}
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
