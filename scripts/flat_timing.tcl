set top_run [expr {[info exists ::env(TOP_RUN)] ? $::env(TOP_RUN) : "build/signoff/falzarego_am"}]
set partition_run [expr {[info exists ::env(PARTITION_RUN)] ? $::env(PARTITION_RUN) : "build/signoff/road_match"}]
set out_dir [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/targets/flat"}]
set modes {func shift bist}
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95

# sessions: one per mode and corner, the two corners of a mode side by side
if {![info exists ::env(FLAT_MODE)]} {
  set failures 0
  foreach mode $modes {
    set sessions {}
    foreach corner [list $slow_corner $fast_corner] {
      set dir $out_dir/${mode}_$corner
      file delete -force $dir
      file mkdir $dir
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      lappend sessions $dir [open |[list sta -no_init -exit [info script] >& $dir/sta.log] w]
    }
    unset ::env(FLAT_MODE) ::env(FLAT_CORNER)
    foreach {dir channel} $sessions {
      catch {close $channel}
    }
  }

  puts [format "%-6s %-13s %9s %10s %9s %10s %11s %11s %10s %10s  %s" mode corner setup_ns setup_tns hold_ns hold_tns \
    cross_setup cross_hold reset_host reset_core status]
  foreach mode $modes {
    foreach corner [list $slow_corner $fast_corner] {
      set dir $out_dir/${mode}_$corner
      unset -nocomplain result
      if {[file exists $dir/result.txt]} {
        set channel [open $dir/result.txt]
        foreach line [split [read $channel] \n] {
          if {[llength $line] == 2} {
            set result([lindex $line 0]) [lindex $line 1]
          }
        }
        close $channel
      }
      if {![info exists result(complete)]} {
        set reason "did not finish"
        if {![catch {open $dir/sta.log} channel]} {
          regexp -line {^Error.*$} [read $channel] reason
          close $channel
        }
        puts [format "%-6s %-13s %s (%s)" $mode $corner $reason $dir/sta.log]
        incr failures
        continue
      }
      set status ok
      foreach key {setup_wns hold_wns crossing_setup crossing_hold reset_host reset_core} {
        if {![info exists result($key)]} {
          set status "no figure $key"
        } elseif {$result($key) ne "none" && $result($key) < 0.0} {
          set status "negative slack"
        }
      }
      if {$result(unannotated) > 0} {
        set status "$result(unannotated) drivers without parasitics"
      }
      if {$status ne "ok"} {
        incr failures
      }
      foreach key {reset_host reset_core} {
        if {![info exists result($key)]} {
          set result($key) ?
        }
      }
      puts [format "%-6s %-13s %9s %10s %9s %10s %11s %11s %10s %10s  %s" $mode $corner $result(setup_wns) \
        $result(setup_tns) $result(hold_wns) $result(hold_tns) $result(crossing_setup) $result(crossing_hold) \
        $result(reset_host) $result(reset_core) $status]
    }
  }
  puts "paths and clock latencies: $out_dir/MODE_CORNER/*.rpt"
  if {$failures} {
    puts "flat timing failed: $failures of [expr {2 * [llength $modes]}] sessions"
    exit 1
  }
  puts "flat timing passed"
  exit 0
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set dir $out_dir/${mode}_$corner

proc fail {message} {
  puts "Error: flat timing $::mode $::corner: $message"
  exit 1
}

# inputs
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_lib build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set top_netlist $top_run/layout/final.v
set partition_netlist $partition_run/layout/final.v
set top_spef $top_run/parasitics/$corner.spef
set partition_spef $partition_run/parasitics/$corner.spef
set sdc constraints/falzarego_am_$mode.sdc
foreach file [list $cell_lib $sram_lib $top_netlist $partition_netlist $top_spef $partition_spef $sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# libraries and netlists
foreach lib [list $cell_lib $sram_lib] {
  if {[catch {read_liberty $lib} message]} {
    fail "$lib: $message"
  }
}
sta::redirect_string_begin
set read_failed [catch {
  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_design falzarego_am
} message]
set log [sta::redirect_string_end]
puts $log
if {$read_failed} {
  fail "netlists: $message"
}
if {[regexp -line {^.*not found.*$} $log line]} {
  fail "netlists: $line"
}
set partitions [lsort [lmap cell [get_cells -filter "ref_name == road_match"] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  fail "[llength $partitions] road_match instances in $top_netlist, not 4"
}

# The top's SPEF goes first and no timing is asked for until every file is read, because
# the timer joins a net that crosses a partition pin only then.
proc read_parasitics {} {
  global top_spef partition_spef partitions
  foreach {file path} [concat [list $top_spef {}] [concat {*}[lmap instance $partitions {list $partition_spef $instance}]]] {
    if {[catch {exec grep -m1 {^\*DIVIDER} $file} line] || [llength $line] != 2} {
      fail "$file has no *DIVIDER line"
    }
    sta::set_path_divider [lindex $line 1]
    if {$path eq ""} {
      set failed [catch {read_spef $file} message]
    } else {
      set failed [catch {read_spef -path $path $file} message]
    }
    sta::set_path_divider /
    if {$failed} {
      fail "$file: $message"
    }
  }
}
read_parasitics

# constraints, as sign-off reads them after the clock tree
source /opt/signoff/sdc.tcl
set clock_tree_built 1
sta::redirect_string_begin
set failed [catch {source $sdc} message]
set log [sta::redirect_string_end]
puts $log
if {$failed} {
  fail "$sdc: $message"
}
if {[regexp -line {^.*Warning.*$} $log line]} {
  fail "$sdc: $line"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC asks for clock arrivals, after which a later set_load is not seen until the
# parasitics are read again.
read_parasitics

# annotation: drivers with loads and no parasitics, or a net only partly covered
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set log [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $log -> unannotated_drivers] ||
    ![regexp {Found (\d+) partially unannotated drivers} $log -> partial_drivers]} {
  fail "cannot read report_parasitic_annotation"
}
set unannotated {}
set section ""
foreach line [split $log \n] {
  if {[string match "Found *" $line]} {
    set section $line
    continue
  }
  # a partly annotated driver is followed by its loads, indented further
  if {[string trim $line] eq "" || [regexp {^\s\s} $line]} continue
  set line [string trim $line]
  if {[set pin [get_pins -quiet $line]] ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $line] ne ""} {
    set net [get_nets -quiet $line]
  } else {
    fail "cannot find driver $line of report_parasitic_annotation"
  }
  set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  if {$loads > 0 || [string match "*partially*" $section]} {
    lappend unannotated $line
  }
}
set channel [open $dir/unannotated.rpt w]
puts $channel "$unannotated_drivers unannotated drivers, $partial_drivers partially unannotated"
puts $channel "with loads or partly annotated: [llength $unannotated]"
puts $channel [join $unannotated \n]
close $channel

# slack over the whole design
set_cmd_units -time ns
proc slack_figure {value} {
  if {abs($value) > 1e10} {
    return none
  }
  return [format %.3f $value]
}
set result(setup_wns) [slack_figure [worst_slack -max]]
set result(setup_tns) [format %.3f [total_negative_slack -max]]
set result(hold_wns) [slack_figure [worst_slack -min]]
set result(hold_tns) [format %.3f [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $dir/hold.rpt

# paths through the partition pins, each instance and direction
set result(crossing_setup) none
set result(crossing_hold) none
foreach {side key file} {max crossing_setup crossing_setup.rpt min crossing_hold crossing_hold.rpt} {
  set channel [open $dir/$file w]
  foreach instance $partitions {
    foreach {direction pins} [list in [get_pins $instance/* -filter "direction == input"] out [get_pins $instance/* -filter "direction == output"]] {
      set worst ""
      foreach end [find_timing_paths -path_delay $side -through $pins -group_path_count 1] {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
          set worst $end
        }
      }
      if {$worst eq ""} {
        puts $channel "$instance $direction: no path"
        continue
      }
      set slack [expr {[$worst slack] * 1e9}]
      puts $channel [format "%s %s: %.3f ns from %s to %s" $instance $direction $slack \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
      if {$result($key) eq "none" || $slack < $result($key)} {
        set result($key) [format %.3f $slack]
      }
    }
  }
  close $channel
  foreach instance $partitions {
    report_checks -path_delay $side -through [get_pins $instance/*] -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 >> $dir/$file
  }
}

# clock arrival at the registers of each level, core_clk, against the top's
set latencies [::clock_arrival::latencies]
set channel [open $dir/clock_latency.rpt w]
foreach clock [lsort [dict keys $latencies]] {
  unset -nocomplain sum count
  dict for {pin corners} [dict get $latencies $clock] {
    set name [get_full_name $pin]
    set level top
    foreach instance $partitions {
      if {[string match $instance/* $name]} {
        set level $instance
      }
    }
    foreach time [dict values $corners] {
      set sum($level) [expr {[info exists sum($level)] ? $sum($level) + $time : $time}]
      incr count($level)
    }
  }
  foreach level [lsort [array names sum]] {
    set mean [expr {1e9 * $sum($level) / $count($level)}]
    set offset [expr {[info exists sum(top)] ? [format "%+.3f ns against the top" [expr {$mean - 1e9 * $sum(top) / $count(top)}]] : ""}]
    puts $channel [format "%-8s %-16s %6d registers, mean latency %.3f ns %s" $clock $level $count($level) $mean $offset]
  }
}
close $channel

# The bridge's reset paths in functional mode (the specification's Clocks and resets
# section). A fall of HRESETn must reach, through the core's view of it and the request
# synchroniser's clear, every core register that the request feeds within 14 ns. A
# fall of core_rst_n must reach, through the slave's view of it and the acknowledge
# synchroniser's clear, the slave's state and response registers within the window
# that the interface gives, 10 ns before an HCLK edge. Each budget counts from the
# fall at the pin, includes the capturing register's setup time and leaves out the
# capturing clock's latency. The timer follows a register's clear to its output only
# for these paths, after every other figure of the session has been taken.
set result(reset_host) none
set result(reset_core) none
if {$mode eq "func"} {
  sta::set_preset_clr_arcs_enabled 1
  set slave u_pattern_store.u_ahb_slave
  set reset_paths [list \
    reset_host HRESETn u_pattern_store.u_register_file.request_reg {} 14.0 \
    reset_core core_rst_n $slave.acknowledge_reg [list HREADYOUT_reg HRESP_reg $slave.state*_reg] 10.0]
  set summary {}
  set reports {}
  foreach {key port stage ends budget} $reset_paths {
    set stage_pin [get_pins -quiet $stage/Q]
    if {[llength $stage_pin] != 1} {
      fail "reset paths: no register $stage with an output Q"
    }
    set to {}
    if {$ends ne ""} {
      set end_pins [get_pins -quiet [lmap cell $ends {string cat $cell /D}]]
      if {[llength $end_pins] < [llength $ends]} {
        fail "reset paths: [llength $end_pins] D pins for [join $ends {, }]"
      }
      set to [list -to $end_pins]
    }
    set_max_delay $budget -ignore_clock_latency -from [get_ports $port] -through $stage_pin {*}$to
    set paths [find_timing_paths -path_delay max -from [get_ports $port] -through $stage_pin {*}$to -group_path_count 1]
    if {[llength $paths] == 0} {
      fail "reset paths: no path from $port through $stage/Q"
    }
    set worst [lindex $paths 0]
    set result($key) [format %.3f [expr {[$worst slack] * 1e9}]]
    lappend summary [format "%s: %s through %s/Q within %.1f ns, slack %s ns at %s" $key $port $stage $budget \
      $result($key) [get_full_name [get_property $worst endpoint]]]
    lappend reports [list -from [get_ports $port] -through $stage_pin {*}$to]
  }
  set channel [open $dir/reset_paths.rpt w]
  puts $channel [join $summary \n]
  close $channel
  foreach report $reports {
    report_checks -path_delay max {*}$report -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
      >> $dir/reset_paths.rpt
  }
}

set result(unannotated) [llength $unannotated]
set channel [open $dir/result.txt w]
foreach key [lsort [array names result]] {
  puts $channel "$key $result($key)"
}
puts $channel "complete 1"
close $channel
puts [format "setup %s ns (TNS %s), hold %s ns (TNS %s), across partition pins %s / %s ns, reset paths %s / %s ns, %d drivers without parasitics" \
  $result(setup_wns) $result(setup_tns) $result(hold_wns) $result(hold_tns) $result(crossing_setup) $result(crossing_hold) \
  $result(reset_host) $result(reset_core) $result(unannotated)]
foreach key {setup_wns hold_wns crossing_setup crossing_hold reset_host reset_core} {
  if {$result($key) ne "none" && $result($key) < 0.0} {
    exit 1
  }
}
if {$result(unannotated) > 0} {
  exit 1
}
