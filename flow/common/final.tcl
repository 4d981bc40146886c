source flow/common/open.tcl
set out [stage_dir final]

read_db [stage_db eco]
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
