# Layout settings for neckar_ciu, by stage

set design neckar_ciu
set flow_root [file normalize [file join [file dirname [info script]] ..]]
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$flow_root/build/flow"}]
set report_dir $build_dir/reports
file mkdir $report_dir

set thread_count 8

# kit
set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $pdk_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $pdk_ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set bank_master sky130_sram_2kbyte_1rw1r_32x512_8
set table_master sky130_sram_1kbyte_1rw1r_32x256_8
# Run-time copies of the SRAM views, made by the Makefile: the LEFs gain antenna gate areas on their
# inputs, and the Liberty files lose the 0.04 ns limit on the address and mask pins.
set macro_lefs [list $build_dir/lib/$bank_master.lef $build_dir/lib/$table_master.lef]
set slow_lib $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set macro_libs [list \
  $build_dir/lib/${bank_master}_TT_1p8V_25C.lib \
  $build_dir/lib/${table_master}_TT_1p8V_25C.lib]

set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$flow_root/build/synth/$design.v"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "$flow_root/constraints/${design}_func.sdc"}]

# The nitride cut of and2_0 has a notch 0.16 um from the cell edge, which breaks npc.2 beside
# o21ai and clkbuf_1 cells, so repairs may not choose it.
set dont_use {
  sky130_fd_sc_hd__probe_*
  sky130_fd_sc_hd__probec_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__and2_0
}

# wire parasitics
# Estimates take the open flow's per-layer values for sky130hd. On this block they come within 5%
# of extraction with the kit's rules on the worst slack and the clock slew, but long nets still
# read low, which the repair on extracted wires after routing covers.
set wire(layer_values) $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set wire(signal_layers) {met1}
set wire(clock_layers) {met3}
set wire(rules_dir) $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set wire(rules,slow) $wire(rules_dir)/rules.openrcx.sky130A.max.calibre
set wire(rules,fast) $wire(rules_dir)/rules.openrcx.sky130A.min.calibre

set site unithd
set row_height 2.72
set site_width 0.46
set manufacturing_grid 0.005

# floorplan
set floorplan(utilization) 0.45
set floorplan(aspect) 1.4
set floorplan(margin_x) 10.12
set floorplan(margin_y) 10.88
# Die size in um, frozen at RTL freeze from that day's netlist: 525,197.5 um2 of standard cells
# after scan replacement and 2,467,020.3 um2 of macros over 0.45 give the core, at 1.4:1.
set floorplan(die_width) 3076.480
set floorplan(die_height) 2197.760

set floorplan(end_strip_min) 30.0
set floorplan(bank_gap) 60.0
set floorplan(bank_gap_min) 45.0
set floorplan(write_strip) 50.0
set floorplan(table_gap) 80.0
# The channel-facing pin edge of each macro row sits this far above a global routing cell border
# (15 met2 tracks), never on one.
set floorplan(macro_pitch_y) 6.9
set floorplan(macro_offset_y) 0.8
set floorplan(keepout) 5.0
set floorplan(short_row) 14.0
set floorplan(tap_master) sky130_fd_sc_hd__tapvpwrvgnd_1
set floorplan(tap_distance) 14

set floorplan(bank_orient,a) MX
set floorplan(bank_orient,b) R0
set floorplan(table_orient) R0

# A DEF whose signal pins are copied in place of the placement below; empty for the part itself
set floorplan(pin_def) ""

set pins(hor_layer) met3
set pins(ver_layer) met2
set pins(west) {pc_valid pc_ready pc_data* pc_last}
set pins(north) {ring_in_valid ring_in_data* ring_out_valid ring_out_data*}
set pins(pitch) 2.72
# East edge from south to north, in bus order
set pins(east) {}
for {set bit 0} {$bit < 64} {incr bit} { lappend pins(east) "det_data\[$bit\]" }
lappend pins(east) det_valid det_ready

# routing layers
set layers(signal) met1-met4
set layers(clock) met1-met4
set layers(signal_top) met4

# power grid
set grid(power_net) VPWR
set grid(ground_net) VGND
set grid(rail_width) 0.48
set grid(met4_width) 1.6
set grid(met4_pitch) 55.2
set grid(met4_offset) 13.8
set grid(met5_width) 3.2
set grid(met5_pitch) 54.4
set grid(met5_offset) 13.6
set grid(macro_halo) 2.0

# scan
set scan(chains) 8
set scan(ring_chain) 7
set scan(core_clock) clk
set scan(ring_clock) ring_clk
set scan(enable) scan_en
set scan(in_port) scan_in
set scan(out_port) scan_out
set scan(row_bin) 20.0
# Flops named like this are synchronizer stages and must never end a chain
set scan(sync_patterns) {*sync*.stage1* *reset*.stage1*}
set scan(map) {
  sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
  sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
  sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
  sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
  sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
  sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
  sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
  sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__sdfstp_2
  sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
  sky130_fd_sc_hd__dfxbp_1 sky130_fd_sc_hd__sdfxbp_1
  sky130_fd_sc_hd__dfxbp_2 sky130_fd_sc_hd__sdfxbp_2
  sky130_fd_sc_hd__dfrbp_1 sky130_fd_sc_hd__sdfrbp_1
  sky130_fd_sc_hd__dfrbp_2 sky130_fd_sc_hd__sdfrbp_2
  sky130_fd_sc_hd__dfsbp_1 sky130_fd_sc_hd__sdfsbp_1
  sky130_fd_sc_hd__dfsbp_2 sky130_fd_sc_hd__sdfsbp_2
  sky130_fd_sc_hd__dfbbp_1 sky130_fd_sc_hd__sdfbbp_1
  sky130_fd_sc_hd__dfbbn_1 sky130_fd_sc_hd__sdfbbn_1
  sky130_fd_sc_hd__dfbbn_2 sky130_fd_sc_hd__sdfbbn_2
  sky130_fd_sc_hd__dfrtn_1 sky130_fd_sc_hd__sdfrtn_1
  sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__sedfxtp_1
}

# placement
set place(density) 0.55
set place(slew_margin) 20
set place(cap_margin) 20
set place(max_fanout) 32
set place(setup_limit) -0.56
set place(tie_master) sky130_fd_sc_hd__conb_1
# Cells that break npc.2 next to some neighbours keep a free site on each side: conb_1, and the
# and2_0 cells that synthesis chose.
set place(padded_masters) {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# clock tree
set cts(root_buffer) sky130_fd_sc_hd__clkbuf_16
set cts(buffers) {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts(max_transition) 1.0
set cts(leaf_transition) 0.2
set cts(cluster_size) 30
set cts(cluster_diameter) 100
set cts(setup_margin) 0.0
set cts(hold_margin) 0.15
set cts(hold_buffer_percent) 8

# routing
set route(adjustment) {met1 0.45 met2 0.35 met3 0.15 met4 0.15}
set route(diode) sky130_fd_sc_hd__diode_2
set route(antenna_iterations) 5
set route(antenna_margin) 30
set route(setup_margin) 0.0
set route(hold_margin) 0.15
# on extracted wires after detailed routing
set route(extracted_setup_margin) 0.3
set route(extracted_hold_margin) 0.1
# antenna rounds against sign-off's checker
# Sign-off reads the layout with the open flow's platform LEFs. There the diode has diffusion
# only, while the kit's cell LEF also gives it a gate area, which hides faults on nets that
# carry a diode.
set route(antenna_tech_lef) $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
set route(antenna_cell_lef) $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
set route(antenna_rounds) 3
set route(antenna_buffer) sky130_fd_sc_hd__buf_8
set route(antenna_split_over) 1.5
set route(diode_margin) 0.1
# One diode_2 adds 0.43 um2 of diffusion, which lifts the side-area limit on met3 and met4 by
# about 174 on the kit's slope of 400 per um2.
set route(diode_ratio_step) 174

# finishing
set finish(fillers) {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# static IR drop, at the typical corner
set ir(lib) $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set ir(voltage) 1.8
set ir(limit_pct) 3.0
set ir(activity) 0.1
set ir(bank_mw) 5.0
set ir(table_mw) 2.0

# A later stepping's own settings, which override these
if {[info exists ::env(FLOW_STEPPING_SETTINGS)]} {
  source $::env(FLOW_STEPPING_SETTINGS)
}
