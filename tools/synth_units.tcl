# gatesyn script: cell count of each unit of neckar_ciu, with the units kept as modules

set out $::env(SYNTH_DIR)
set reports $out/reports
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# libraries
read_liberty $::env(SYNTH_CELL_LIB)
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_CELL_LEF)
foreach lef $::env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}
set_wire_rc -signal -layers {met2 met3}

# cells left out
set_dont_use $::env(SYNTH_DONT_USE)

# registers
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# units
set_keep_hierarchy {
  ciu_input_stage
  ciu_plane_control
  ciu_ring_node
  ciu_config
  ciu_address_generator
  ciu_read_fabric
  ciu_lane
  ciu_interpolator
  ciu_rotator
  ciu_fft
  ciu_reorder
  ciu_magnitude
  ciu_output_queue
}

read_rtl -top neckar_ciu {*}$::env(SYNTH_RTL)

# The RTL's clock gates stay as placed, since one with a constant enable would become a wire.
set_dont_touch [get_cells -filter {ref_name =~ sky130_fd_sc_hd__sdlclkp*} *u_cell]

# Inner pins of kept modules carry other names than in the flat netlist, so this build runs
# at the core period alone and reads no constraints. Its counts differ from the flat
# netlist's by the logic that the kept borders stop from merging.
set_layout_estimate -figures {derate 0.05}
synthesize -period 11.111

report_cell_usage > $reports/unit_cells.txt
