# Hand-off views of one routed revision: the abstract and netlists, or the timing view of one corner
source [file join [file dirname [info script]] settings.tcl]

set database $::env(VIEWS_DB)
set out_dir $::env(VIEWS_OUT)
set step $::env(VIEWS_STEP)
set corner $::env(VIEWS_CORNER)
set thread_count [expr {[info exists ::env(VIEWS_THREADS)] ? $::env(VIEWS_THREADS) : 1}]
set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
file mkdir $out_dir

# wires of one corner
# The corner step runs this step in OpenROAD on a DEF of the layout, because OpenROAD cannot read
# the router's database. The cut resistances come from the kit's technology LEF, since the database
# holds the estimate values of the layer file (via3 0.38 ohm against 3.41).
if {$step eq "extract"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def $::env(VIEWS_DEF)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $wire(rules_dir)/rules.openrcx.sky130A.$rules.calibre
  write_spef $out_dir/${design}_$corner.spef
  exit
}

# One corner a session. A timing model written with several corners loaded can take the slow
# corner's clock-to-output for every view, which hides hold misses at the top.
read_liberty $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $database
set_thread_count $thread_count
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1

if {$step eq "corner"} {
  # wires of this corner
  # The SPEF comes from OpenROAD's extractor, the one that sign-off runs. With the same rules the
  # router's own extraction reads about 8% more wire capacitance, which put the interpolator's adder
  # paths 0.17 ns (A) and 0.23 ns (C) under sign-off.
  set def_file $out_dir/${design}_$corner.def
  write_def $def_file
  file mkdir $out_dir/logs
  set extract_log $out_dir/logs/extract_$corner.log
  set ::env(VIEWS_STEP) extract
  set ::env(VIEWS_DEF) $def_file
  set extractor [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  set script [file normalize [info script]]
  if {[catch {exec $extractor -no_splash -no_init -threads $thread_count -exit $script \
      > $extract_log 2>@1}]} {
    error "extraction of $corner failed, see $extract_log"
  }
  file delete $def_file
  read_spef $out_dir/${design}_$corner.spef

  # timing model of the functional mode
  set ::views_mode_sdc $::env(VIEWS_FUNC_SDC)
  read_sdc $flow_root/constraints/${design}_views.sdc
  set_propagated_clock [all_clocks]
  file mkdir $out_dir/reports
  report_checks -path_delay max -digits 3 > $out_dir/reports/${corner}_setup.rpt
  report_checks -path_delay min -digits 3 > $out_dir/reports/${corner}_hold.rpt
  write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
  exit
}
if {$step ne "abstract"} {
  error "VIEWS_STEP is corner, extract or abstract, not $step"
}

# abstract
# Every layer that the block uses is blocked over the whole outline, met5 too because the grid
# straps cross the die, so the top reaches the block only at its edge pins.
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef

# netlists
write_verilog $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/${design}_power.v

# constraints of each mode, with the port budgets resolved against this layout's clock tree
read_spef $out_dir/${design}_ss_100C_1v60.spef
read_sdc -mode func $::env(VIEWS_FUNC_SDC)
write_sdc -mode func $out_dir/${design}_func.sdc
read_sdc -mode shift $::env(VIEWS_SHIFT_SDC)
write_sdc -mode shift $out_dir/${design}_shift.sdc

# detector pin order
set found {}
foreach bterm [$block getBTerms] {
  if {![string match det_* [$bterm getName]]} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend found [list [$bterm getName] [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
}
set order [open $out_dir/${design}_detector_pins.txt w]
puts $order "# $design detector interface on the east edge, south to north, pin centres in um"
puts $order [format "%-6s %-14s %-9s %-6s %10s %10s" order pin direction layer x y]
set index 0
foreach pin [lsort -real -index 4 $found] {
  lassign $pin name direction layer x y
  puts $order [format "%-6d %-14s %-9s %-6s %10.3f %10.3f" $index $name $direction $layer $x $y]
  incr index
}
close $order
