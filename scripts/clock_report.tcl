# Clock tree report by clock and group of sinks, with the bounds that the tree must meet

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]

set database $::env(CLOCK_DB)
set out_file $::env(CLOCK_REPORT)
set corner $::env(CLOCK_CORNER)
if {[info exists ::env(CLOCK_SDC)]} { set sdc_file $::env(CLOCK_SDC) }
set corner_rules [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
if {![dict exists $corner_rules $corner]} {
  error "CLOCK_CORNER is one of [dict keys $corner_rules], not $corner"
}

foreach input [list $database $sdc_file] {
  if {![file exists $input]} { error "$input is missing" }
}

# bounds in ns
set transition_limit 1.0
# Bounds of a later stepping on one clock: insertion delay by corner ("corner ns ..."), and cells
# from the port to any sink
set bounded_clock [expr {[info exists ::env(CLOCK_BOUNDED)] ? $::env(CLOCK_BOUNDED) : ""}]
set insertion_bound [expr {[info exists ::env(CLOCK_MAX_INSERTION)] ? $::env(CLOCK_MAX_INSERTION) : {}}]
set level_bound [expr {[info exists ::env(CLOCK_MAX_LEVELS)] ? $::env(CLOCK_MAX_LEVELS) : ""}]
set macro_capture_limit 0.5
# The block holds macros, so port registers get 3% of the period or 0.5 ns around the mean,
# whichever is wider.
set port_share 0.03
set port_least 0.5

# One corner a session, with that corner's cells and wire rules: with several corners loaded, a
# latency can mix the slow corner's delays into the fast one.
define_corners $corner
read_liberty -corner $corner $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $macro_libs {
  read_liberty -corner $corner $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
set rules $wire(rules_dir)/rules.openrcx.sky130A.[dict get $corner_rules $corner].calibre
extract_parasitics -ext_model_file $rules
# The timer reads the extraction back from a SPEF file: without that step this session's
# arrivals came out a third lower than with the flow's and sign-off's parasitics.
set spef_file [file join [file dirname $out_file] $corner.spef]
write_spef $spef_file
read_spef $spef_file
file delete $spef_file
set wires "extracted with [file tail $rules]"

set block [ord::get_db_block]
set corners [list $corner]
set clock_names {clk ring_clk}

proc master_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return macro }
  set name [$master getName]
  if {[string match *sdlclkp* $name] || [string match *dlclkp* $name]} { return gate }
  if {[regexp {__(clkbuf|buf|clkinv|clkinvlp|inv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} $name]} {
    return repeater
  }
  return sink
}

# The database escapes brackets in instance names, and the timer does not.
proc timer_name {name} {
  return [string map {\\ ""} $name]
}

# clock network
# Walks from each clock port through repeaters and clock gates. Every other pin that it
# reaches is a sink: a register clock pin or a macro clock pin.
set sink_clock [dict create]
set sink_depth [dict create]
set tree_cells [dict create]
set repeaters [dict create]
foreach clock $clock_names {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "clock port $clock is missing" }
  dict set tree_cells $clock 0
  dict set repeaters $clock 0
  set nets [list [list [$port getNet] 0]]
  set seen [dict create]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net depth
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set kind [master_kind $inst]
      set pin_name [[$iterm getMTerm] getName]
      if {$kind eq "repeater" || ($kind eq "gate" && $pin_name eq "CLK")} {
        dict incr tree_cells $clock
        if {$kind eq "repeater"} { dict incr repeaters $clock }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [list [$output getNet] [expr {$depth + 1}]] }
        }
      } elseif {$kind eq "macro" || ($kind eq "sink" && $pin_name in {CLK CLK_N GATE GATE_N})} {
        dict set sink_clock "[timer_name [$inst getName]]/$pin_name" $clock
        dict set sink_depth "[timer_name [$inst getName]]/$pin_name" $depth
      }
    }
  }
}

# sink groups
# Only registers count, since the walks also end at ports, macros and antenna diodes.
set register_cells [dict create]
foreach inst [all_registers -cells] {
  dict set register_cells [get_full_name $inst] 1
}

proc cells_of {pins} {
  set names {}
  foreach inst [get_fanout -from $pins -endpoints_only -only_cells] {
    set name [get_full_name $inst]
    if {[dict exists $::register_cells $name]} { lappend names $name }
  }
  return $names
}

proc start_cells_of {pins} {
  set names {}
  foreach inst [get_fanin -to $pins -startpoints_only -only_cells] {
    set name [get_full_name $inst]
    if {[dict exists $::register_cells $name]} { lappend names $name }
  }
  return $names
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [timer_name [$inst getName]] }
}
if {[llength $macros] != 9} { error "expected 9 macros, found [llength $macros]" }

# Capture registers are those that a macro's read data reaches. Each is paired with the clock
# pin of the port that it captures from.
set capture [dict create]
set capture_pairs {}
foreach macro $macros {
  foreach port {0 1} {
    set data_pins [get_pins -quiet $macro/dout$port*]
    if {![llength $data_pins]} { continue }
    foreach name [cells_of $data_pins] {
      if {$name in $macros} { continue }
      dict set capture $name 1
      lappend capture_pairs [list $macro/clk$port $name]
    }
  }
}

set address [dict create]
foreach name [start_cells_of [get_pins -quiet [lmap macro $macros {string cat $macro /addr*}]]] {
  if {$name ni $macros} { dict set address $name 1 }
}

set port_cells [dict create]
set port_inputs [get_ports {pc_valid pc_last pc_data[*] det_ready ring_in_valid ring_in_data[*]}]
set port_outputs [get_ports {pc_ready det_valid det_data[*] ring_out_valid ring_out_data[*]}]
foreach name [concat [cells_of $port_inputs] [start_cells_of $port_outputs]] {
  dict set port_cells $name 1
}

proc group_of_sink {pin} {
  set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set groups {}
  if {$inst in $::macros} { return macros }
  if {[dict exists $::capture $inst]} { lappend groups capture }
  if {[dict exists $::address $inst]} { lappend groups address }
  if {[dict exists $::port_cells $inst]} { lappend groups port }
  if {![llength $groups]} { lappend groups other }
  return $groups
}

# arrivals
# The latency of a sink is taken midway between its early and late arrival at each corner,
# so the derates do not count as skew.
proc arrival {pin clock corner} {
  with_output_to_variable output {report_arrival -scene $corner -digits 5 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $output -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin] ($corner): [string trim $output]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc transition {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Every register clock pin must hang on one of the two trees.
# Spare flops have their clock pin tied low and are counted apart.
set pin_object [dict create]
set off_tree {}
set spare_registers 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  dict set pin_object $name $pin
  if {[dict exists $sink_clock $name] || [string match *clkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set split [string last / $name]
  set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$split - 1}]]]]
  set driver ""
  if {$inst ne "NULL"} {
    set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
    if {$net ne "NULL"} { set driver [driver_iterm $net] }
  }
  if {$driver ne "" && [[[$driver getInst] getMaster] getName] eq $place(tie_master)} {
    incr spare_registers
  } else {
    lappend off_tree $name
  }
}
set latency [dict create]
set slew [dict create]
dict for {pin clock} $sink_clock {
  if {![dict exists $pin_object $pin]} { error "$pin is on the clock tree but is no register clock pin to the timer" }
  set object [dict get $pin_object $pin]
  foreach corner $corners {
    dict set latency $pin $corner [arrival $object $clock $corner]
  }
  dict set slew $pin [transition $object]
}

# report
set failures 0
set report [open $out_file w]
proc say {text} {
  puts $::report $text
  puts $text
}

say "Clock tree of [file tail $database] at $corner, wires $wires"
say "Latencies are midway between early and late arrival at the sink's clock pin."
if {$spare_registers} { say "$spare_registers spare registers with their clock pin tied low" }
if {[llength $off_tree]} {
  say "[llength $off_tree] register clock pins hang on neither tree, such as [lindex $off_tree 0]"
  incr failures
}
say ""
say [format "%-9s %-9s %-6s %6s %8s %8s %8s %8s %9s  %s" clock group corner sinks min mean max skew max_tran verdict]

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc group_line {clock group corner times transitions verdict} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  say [format "%-9s %-9s %-6s %6d %8.3f %8.3f %8.3f %8.3f %9.3f  %s" $clock $group $corner [llength $times] \
    $low [mean $times] $high [expr {$high - $low}] [tcl::mathfunc::max {*}$transitions] $verdict]
}

foreach clock $clock_names {
  set period [get_property [get_clocks $clock] period]
  set port_bar [expr {max($port_share * $period, $port_least)}]
  if {[dict get $repeaters $clock] == 0} {
    say "$clock: no clock tree, no buffer between the port and the sinks"
    incr failures
  }
  set members [dict create]
  dict for {pin sink_of} $sink_clock {
    if {$sink_of ne $clock} { continue }
    set groups [group_of_sink $pin]
    foreach group $groups { dict lappend members $group $pin }
    if {$groups ne "macros"} { dict lappend members registers $pin }
  }
  foreach corner $corners {
    set clock_mean [mean [lmap pin [dict get $members registers] {dict get $latency $pin $corner}]]
    foreach group {macros capture address port other registers} {
      if {![dict exists $members $group]} { continue }
      set group_pins [dict get $members $group]
      set times [lmap pin $group_pins {dict get $latency $pin $corner}]
      set transitions [lmap pin $group_pins {dict get $slew $pin}]
      set misses {}
      if {[tcl::mathfunc::max {*}$transitions] > $transition_limit} {
        lappend misses "transition over [format %.2f $transition_limit]"
      }
      set note ""
      if {$group eq "port"} {
        set off 0.0
        foreach time $times { set off [expr {max($off, abs($time - $clock_mean))}] }
        if {$off > $port_bar} {
          lappend misses "[format %.3f $off] ns from the mean, bound [format %.2f $port_bar]"
        } else {
          set note ", [format %.3f $off] ns from the mean"
        }
      }
      set verdict "ok$note"
      if {[llength $misses]} {
        set verdict "FAIL [join $misses {, }]"
        incr failures [llength $misses]
      }
      group_line $clock $group $corner $times $transitions $verdict
    }
  }
  say "$clock: [dict get $tree_cells $clock] tree cells with [dict get $repeaters $clock] buffers, period [format %.3f $period] ns, port registers within\
    [format %.2f $port_bar] ns of the mean of all registers, clock pin transition at most [format %.2f $transition_limit] ns"
}

# insertion delay from the clock port to every sink, registers and macro clock pins together
say ""
say [format "%-9s %-13s %6s %8s %8s %8s %s  %s" clock corner sinks min mean max " levels" "insertion delay, ns"]
foreach clock $clock_names {
  set times {}
  set levels {}
  set lowest ""
  set highest ""
  dict for {pin sink_of} $sink_clock {
    if {$sink_of ne $clock} { continue }
    set time [dict get $latency $pin $corner]
    lappend times $time
    lappend levels [dict get $sink_depth $pin]
    if {$lowest eq "" || $time < [dict get $latency $lowest $corner]} { set lowest $pin }
    if {$highest eq "" || $time > [dict get $latency $highest $corner]} { set highest $pin }
  }
  say [format "%-9s %-13s %6d %8.3f %8.3f %8.3f %3d to %2d  earliest %s, latest %s" $clock $corner [llength $times] \
    [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times] \
    [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] $lowest $highest]
  if {$clock ne $bounded_clock} { continue }
  if {[dict exists $insertion_bound $corner] && [tcl::mathfunc::max {*}$times] > [dict get $insertion_bound $corner]} {
    say "$clock: FAIL insertion delay [format %.3f [tcl::mathfunc::max {*}$times]] ns at $highest, bound [dict get $insertion_bound $corner] ns"
    incr failures
  }
  if {$level_bound ne "" && [tcl::mathfunc::max {*}$levels] > $level_bound} {
    say "$clock: FAIL [tcl::mathfunc::max {*}$levels] cells to a sink, bound $level_bound"
    incr failures
  }
}

# macro against capture registers
say ""
say [format "%-26s %-6s %-9s %9s %8s %8s %8s  %s" "macro clock pin" corner module registers macro earliest latest verdict]
set by_macro [dict create]
foreach pair $capture_pairs {
  lassign $pair macro_pin register
  set register_pin ""
  foreach candidate [list $register/CLK $register/CLK_N] {
    if {[dict exists $sink_clock $candidate]} { set register_pin $candidate }
  }
  if {$register_pin eq ""} { error "capture register $register has no clock pin on the tree" }
  dict lappend by_macro $macro_pin $register_pin
}
if {![dict size $by_macro]} {
  say "no capture register found behind the macros"
  incr failures
}
set worst_skew 0.0
dict for {macro_pin registers} $by_macro {
  if {![dict exists $latency $macro_pin]} { error "$macro_pin is not on the clock tree" }
  foreach corner $corners {
    set macro_time [dict get $latency $macro_pin $corner]
    set times [lmap pin $registers {dict get $latency $pin $corner}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set skew [expr {max(abs($high - $macro_time), abs($low - $macro_time))}]
    set worst_skew [expr {max($worst_skew, $skew)}]
    set verdict ok
    if {$skew > $macro_capture_limit} {
      set verdict "FAIL skew [format %.3f $skew]"
      incr failures
    }
    set modules [lsort -unique [lmap pin $registers {lindex [split $pin .] 0}]]
    say [format "%-26s %-6s %-9s %9d %8.3f %8.3f %8.3f  %s" $macro_pin $corner [join $modules ,] [llength $registers] \
      $macro_time $low $high $verdict]
  }
}
say [format "worst skew between a macro clock pin and its capture registers %.3f ns (bound %.2f)" $worst_skew $macro_capture_limit]

say ""
if {$failures} {
  say "clock-report: FAIL, $failures bounds missed"
  close $report
  exit 1
}
say "clock-report: PASS"
close $report
