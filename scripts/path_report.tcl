# Worst paths of one mode at one corner, the bank read and accumulator paths, and the endpoints
# that the constraints' exceptions cover

source [file join [file dirname [info script]] .. flow settings.tcl]

set database $::env(PATHS_DB)
set corner $::env(PATHS_CORNER)
set spef_file $::env(PATHS_SPEF)
set mode_sdc $::env(PATHS_SDC)
set out_file $::env(PATHS_REPORT)
foreach input [list $database $spef_file $mode_sdc] {
  if {![file exists $input]} { error "$input is missing" }
}

# one corner a session
define_corners $corner
read_liberty -corner $corner $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $macro_libs {
  read_liberty -corner $corner $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
read_spef $spef_file
# Port budgets count from the register at the mean clock arrival when the SDC is read, so it is
# read again on the extracted wires.
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

set report [open $out_file w]
proc section {title command} {
  with_output_to_variable text { uplevel #0 $command }
  if {[string match "*No paths found*" $text] || [string trim $text] eq ""} {
    error "no path for $title"
  }
  puts $::report "== $title"
  puts $::report [string trim $text]
  puts $::report ""
}

set fields {-fields {slew cap fanout} -digits 3}
set kind [expr {[string match ss_* $corner] ? "max" : "min"}]
section "worst [expr {$kind eq "max" ? "setup" : "hold"}] path, [file rootname [file tail $mode_sdc]], $corner" {
  report_checks -path_delay $kind {*}$fields
}

# Paths that the specification budgets, in the functional mode at ss
if {$kind eq "max" && [string match *func* [file tail $mode_sdc]]} {
  section "worst bank read path, dout1 to its capture register" {
    report_checks -path_delay max -through [get_pins u_bank_*.u_macro/dout1*] {*}$fields
  }
  foreach register {range_position slow_position phase} {
    set loop [get_cells u_address.$register\[*\]*]
    section "worst path of the accumulator loop u_address.$register" {
      report_checks -path_delay max -from $loop -to $loop {*}$fields
    }
  }
}

# endpoints under exceptions
# Each set is counted by endpoint pin: the ends of paths between the two clocks and from the
# reset ports, and the timing checks that case analysis switches off in this mode.
proc endpoint_names {args} {
  set names [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint {*}$args] {
    dict set names [get_full_name [get_property $path_end endpoint]] 1
  }
  return $names
}
proc pin_kind {name} {
  set pin [lindex [split $name /] end]
  if {[string first / $name] < 0} { return port }
  if {[string match *u_macro* $name]} { return "macro pin" }
  return $pin
}
proc count_by_kind {names} {
  set counts [dict create]
  dict for {name -} $names { dict incr counts [pin_kind $name] }
  set parts {}
  foreach kind [lsort [dict keys $counts]] { lappend parts "[dict get $counts $kind] $kind" }
  return [join $parts ", "]
}
if {$kind eq "max"} {
  puts $report "== endpoints under exceptions, [file rootname [file tail $mode_sdc]]"
  set timed [endpoint_names]
  puts $report "timed endpoints (setup)                  [dict size $timed]"
  foreach {label from to} {
    "ring_clk to clk, set_max_delay"        ring_clk clk
    "clk to ring_clk, set_max_delay"        clk ring_clk
  } {
    set names [endpoint_names -from [get_clocks $from] -to [get_clocks $to]]
    puts $report [format "%-40s %6d  %s" $label [dict size $names] [count_by_kind $names]]
  }
  set reset_ports [get_ports -quiet {rst_n ring_rst_n}]
  if {[string match *func* [file tail $mode_sdc]]} {
    set names [endpoint_names -from $reset_ports]
    puts $report [format "%-40s %6d  %s" "rst_n, ring_rst_n, set_max_delay" [dict size $names] [count_by_kind $names]]
  }

  # Case analysis: the endpoints that come back once the constants are taken off.
  foreach port {scan_en test_mode rst_n ring_rst_n} {
    catch {unset_case_analysis [get_ports $port]}
  }
  set free [endpoint_names]
  set switched_off [dict create]
  dict for {name -} $free {
    if {![dict exists $timed $name]} { dict set switched_off $name 1 }
  }
  puts $report [format "%-40s %6d  %s" "switched off by case analysis" [dict size $switched_off] [count_by_kind $switched_off]]
  puts $report ""
}
close $report
