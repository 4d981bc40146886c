# usage: sta -exit scripts/check_test_structure.tcl, with NETLIST, TOP and LIBS set
set netlist $::env(NETLIST)
set top $::env(TOP)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $netlist
link_design $top

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# clock gates open on scan_en alone
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
if {[llength $gates] == 0} {
  fail "no clock gate found in $top"
}
foreach gate $gates {
  set gate_name [get_full_name $gate]
  set sources [get_fanin -flat -startpoints_only -to [get_pins $gate_name/SCE]]
  set names [lsort -unique [lmap source $sources {get_full_name $source}]]
  if {$names ne "scan_en"} {
    fail "$gate_name/SCE is driven from {$names}, not from scan_en alone"
  }
}
puts "clock gates checked: [llength $gates]"

# port-0 drivers of each macro hold no asynchronous reset or set
set macros [get_cells -hierarchical -quiet -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"]
if {$top eq "falzarego_am" && [llength $macros] != 8} {
  fail "expected 8 macros in $top, found [llength $macros]"
}
set driver_count 0
foreach macro $macros {
  set macro_name [get_full_name $macro]
  foreach pin_name {csb0 web0 wmask0* addr0* din0*} {
    foreach pin [get_pins $macro_name/$pin_name] {
      foreach source [get_fanin -flat -startpoints_only -to $pin] {
        if {[get_property $source is_port]} {
          fail "[get_full_name $pin] is driven from port [get_full_name $source]"
          continue
        }
        set register [get_cells -of_objects $source]
        set register_name [get_full_name $register]
        incr driver_count
        foreach async {RESET_B SET_B} {
          if {[llength [get_pins -quiet $register_name/$async]] > 0} {
            fail "[get_full_name $pin] is driven by $register_name, which has $async"
          }
        }
      }
    }
  }
}
puts "macros checked: [llength $macros], port-0 driver paths: $driver_count"

if {$failures > 0} {
  puts "CHECK FAIL: $failures"
  exit 1
}
puts "CHECK PASS"
