# platform and kit files
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# corners, slow one first
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95
foreach corner $corners {
  set cell_lib($corner) $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
}

# extraction rules of the PDK for each corner, maximum RC at the slow one, and the
# PDK's resistance of each contact and via cut in ohms
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
array set extraction_rules [list \
  ss_100C_1v60 $rcx_dir/rules.openrcx.sky130A.max.calibre \
  tt_025C_1v80 $rcx_dir/rules.openrcx.sky130A.nom.calibre \
  ff_n40C_1v95 $rcx_dir/rules.openrcx.sky130A.min.calibre]
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# pattern bank macro
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_lef build/kit/$sram_master.lef
set sram_lib_source $sram_dir/lib/${sram_master}_TT_1p8V_25C.lib

# The macro's Liberty allows 0.04 ns on every input, which no cell can drive and which
# stops repair_design (RSZ-0090). The flow reads a copy without that limit, and the
# SDC sets the transition limit instead.
set sram_lib build/kit/${sram_master}_TT_1p8V_25C.lib

# threads of every flow session, unless the level's settings give more
set flow_threads 6

# cell choices
set dont_use_cells {*probe* *lpflow* *__edfxtp_* *__edfxbp_*}
set tie_cell sky130_fd_sc_hd__conb_1
set buffer_cell sky130_fd_sc_hd__buf_4
set port_buffer_cell sky130_fd_sc_hd__buf_4
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set site unithd
set row_height 2.72
set site_width 0.46

# scan flop for each plain flop
array set scan_twin {
  sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
  sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
  sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
  sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
  sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
  sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
  sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
  sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__sdfstp_2
  sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
  sky130_fd_sc_hd__dfrbp_1 sky130_fd_sc_hd__sdfrbp_1
  sky130_fd_sc_hd__dfrbp_2 sky130_fd_sc_hd__sdfrbp_2
  sky130_fd_sc_hd__dfxbp_1 sky130_fd_sc_hd__sdfxbp_1
  sky130_fd_sc_hd__dfxbp_2 sky130_fd_sc_hd__sdfxbp_2
}

# clock tree cells
set clock_root_cell sky130_fd_sc_hd__clkbuf_16
set clock_buffer_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set gate_only_cell sky130_fd_sc_hd__sdlclkp_4
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set sram_clock_pins {clk0 clk1}
set sram_capture_pin {dout1[0]}

# trees by location for signal nets with many sinks: {bin_um cell} for each level
set signal_tree_fanout 100
set signal_tree {{40 sky130_fd_sc_hd__buf_4} {160 sky130_fd_sc_hd__buf_8}}
set clock_ports {core_clk HCLK}
