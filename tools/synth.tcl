# gatesyn script: flat synthesis of neckar_ciu at ss, 100 C, 1.60 V

set top neckar_ciu
set out $::env(SYNTH_DIR)
set reports $out/reports
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# libraries
# The first library sets the units, so the SRAMs' typical views come after the cells.
read_liberty $::env(SYNTH_CELL_LIB)
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# wires
# Without LEF the library's wire load model is used, which overstates a large flat block.
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_CELL_LEF)
foreach lef $::env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}
set_wire_rc -signal -layers {met2 met3}

# cells left out
set_dont_use $::env(SYNTH_DONT_USE)

# registers
# Every register keeps its RTL name and polarity, and none is merged with an equal or
# constant one, so that sign-off can pair the netlist with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
read_rtl -top $top {*}$::env(SYNTH_RTL)

# The constraints source the sign-off procedures (sdc.tcl) for the port budgets.
read_sdc -read_dir $::env(SYNTH_SIGNOFF_DIR) $::env(SYNTH_SDC)

# The RTL's clock gates stay as placed, since one with a constant enable would become a wire.
set_dont_touch [get_cells -filter {ref_name =~ sky130_fd_sc_hd__sdlclkp*} *u_cell]

# Port budgets count from the mean clock arrival at the registers, as they do at sign-off.
# Ideal clocks keep the estimated tree depth out of the ports.
set_clock_latency 0 [all_clocks]

# Paths between registers get 5% beyond the sign-off derate, which leaves room for the scan
# flops and for placement.
set_layout_estimate -figures {derate 0.05}

synthesize -stages $out/stages -removed $reports/removed_registers.txt

# reports
report_results > $reports/results.txt
report_design_area > $reports/area.txt
report_cell_usage > $reports/cell_usage.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 > $reports/worst_paths.txt
report_check_types > $reports/design_rules.txt
report_memories > $reports/memories.txt
report_self_check > $reports/self_check.txt

write_netlist $out/$top.v
