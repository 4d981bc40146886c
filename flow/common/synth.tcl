yosys -import

set level $::env(LEVEL)
set out_dir build/$level/synth
source flow/common/kit.tcl
source flow/$level/settings.tcl
file mkdir $out_dir

# libraries and black boxes
read_liberty -lib $cell_lib($slow_corner)
if {$level ne "road_match"} {
  read_liberty -lib $sram_lib
}

# rtl
foreach file $::env(RTL_FILES) {
  if {[file rootname [file tail $file]] in $synth_blackboxes} {
    read_verilog -lib -Irtl $file
  } else {
    read_verilog -defer -Irtl $file
  }
}
hierarchy -check -top $level

# Modules mapped on their own keep their logic to themselves, so that the drain's first
# multiplexer level joins only the roads of one group, which lie side by side.
foreach module $synth_kept_modules {
  setattr -mod -set keep_hierarchy 1 $module
}

# generic synthesis, flat within the level
synth -top $level -flatten
opt_clean -purge

# Registers are named after the wires they drive, so that reports, scan chains and
# equivalence see the RTL names.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# flops and logic
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib($slow_corner) {*}$dont_use_args
opt -purge

set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $constraints "set_load 0.02"
close $constraints
# ABC's own script maps for the delay target and then recovers area. The buffering
# and upsizing script gave twice the cells for slack that placement did not need.
abc -liberty $cell_lib($slow_corner) {*}$dont_use_args \
  -constr $out_dir/abc.constr -D $abc_delay_ps
setundef -zero
opt_clean -purge

# the kept modules are joined now
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# ties and pass-through buffers
hilomap -hicell $tie_cell HI -locell $tie_cell LO
splitnets
insbuf -buf $buffer_cell A X
opt_clean -purge

check -assert -mapped
tee -o $out_dir/stat.txt stat -liberty $cell_lib($slow_corner)
write_verilog -noattr -noexpr -nohex -nodec $out_dir/netlist.v
