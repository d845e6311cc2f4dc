# Floorplan: outline, banks and table, pins, rows and taps
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_libraries
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area after scan replacement
array set scan_twin $scan(map)
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set name [$master getName]
  if {[info exists scan_twin($name)]} {
    set master [[ord::get_db] findMaster $scan_twin($name)]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# outline
if {$floorplan(die_width) ne "" && $floorplan(die_height) ne ""} {
  set die_width $floorplan(die_width)
  set die_height $floorplan(die_height)
  set outline_source frozen
} else {
  # Solve (aspect * H - 2 mx) (H - 2 my) = core area for the die height H.
  set core_target [expr {($cell_area + $macro_area) / $floorplan(utilization)}]
  set mx $floorplan(margin_x)
  set my $floorplan(margin_y)
  set ratio $floorplan(aspect)
  set b [expr {2.0 * $mx + 2.0 * $ratio * $my}]
  set c [expr {4.0 * $mx * $my - $core_target}]
  set die_height [expr {($b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]
  set die_width [expr {$ratio * $die_height}]
  set outline_source computed
}
set core_width [expr {round(($die_width - 2 * $floorplan(margin_x)) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2 * $floorplan(margin_y)) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $floorplan(margin_x)}]
set die_height [expr {$core_height + 2 * $floorplan(margin_y)}]
set core_x0 $floorplan(margin_x)
set core_y0 $floorplan(margin_y)
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# find the macros
set banks [dict create]
set table_inst ""
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master_name eq $bank_master} {
    if {![regexp {u_bank_([ab])([0-3])[./]u_macro$} $name -> set_name column]} {
      error "bank macro $name does not follow u_bank_<set><column>/u_macro"
    }
    if {[dict exists $banks $set_name$column]} { error "two macros for bank $set_name$column" }
    dict set banks $set_name$column $inst
  } elseif {$master_name eq $table_master} {
    if {![regexp {u_table[./]u_macro$} $name]} { error "table macro $name is not u_table/u_macro" }
    if {$table_inst ne ""} { error "more than one table macro" }
    set table_inst $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "unexpected block $name ($master_name)"
  }
}
if {[dict size $banks] != 8 || $table_inst eq ""} {
  error "expected 8 banks and a table, found [dict size $banks] banks and [expr {$table_inst ne {}}] table"
}

# bank columns
set bank_master_db [[ord::get_db] findMaster $bank_master]
set bank_width [expr {double([$bank_master_db getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master_db getHeight]) / $dbu}]
set bank_gap [expr {min($floorplan(bank_gap), ($core_width - 2 * $floorplan(end_strip_min) - 4 * $bank_width) / 3.0)}]
if {$bank_gap < $floorplan(bank_gap_min)} {
  error "core width $core_width um leaves only [format %.1f $bank_gap] um between banks"
}
set end_strip [expr {($core_width - 4 * $bank_width - 3 * $bank_gap) / 2.0}]

# bank rows, read pins off the routing cell borders
set pitch_y $floorplan(macro_pitch_y)
set offset_y $floorplan(macro_offset_y)
set b_top [expr {$core_y0 + $floorplan(write_strip) + $bank_height}]
set b_top [expr {ceil(($b_top - $offset_y) / $pitch_y) * $pitch_y + $offset_y}]
set b_y [expr {$b_top - $bank_height}]
set a_y [expr {$core_y1 - $floorplan(write_strip) - $bank_height}]
set a_y [expr {floor(($a_y - $offset_y) / $pitch_y) * $pitch_y + $offset_y}]
set macro_places {}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$core_x0 + $end_strip + $column * ($bank_width + $bank_gap)}]
  set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
  lappend macro_places [dict get $banks a$column] $x $a_y $floorplan(bank_orient,a)
  lappend macro_places [dict get $banks b$column] $x $b_y $floorplan(bank_orient,b)
}

# table at the west end of the channel, read port up towards the lane
set table_master_db [$table_inst getMaster]
set table_height [expr {double([$table_master_db getHeight]) / $dbu}]
set table_top [expr {$b_top + $floorplan(table_gap) + $table_height}]
set table_top [expr {ceil(($table_top - $offset_y) / $pitch_y) * $pitch_y + $offset_y}]
set table_x [lindex $macro_places 1]
lappend macro_places $table_inst $table_x [expr {$table_top - $table_height}] $floorplan(table_orient)

foreach {inst x y orient} $macro_places {
  $inst setOrient $orient
  $inst setLocation [to_grid $x $dbu] [to_grid $y $dbu]
  $inst setPlacementStatus FIRM
}

# rows and taps; row pieces too short to hold a tap are dropped
cut_rows -halo_width_x $floorplan(keepout) -halo_width_y $floorplan(keepout) -row_min_width $floorplan(short_row)
tapcell -tapcell_master $floorplan(tap_master) -distance $floorplan(tap_distance) \
  -halo_width_x $floorplan(keepout) -halo_width_y $floorplan(keepout)

# Soft blockages keep the placer from filling the gaps between banks, which would crowd the routes at
# their mouths. Repair buffers for the side-edge address pins may still go there.
for {set column 0} {$column < 3} {incr column} {
  set left [expr {[lindex $macro_places [expr {$column * 8 + 1}]] + $bank_width + $floorplan(keepout)}]
  set right [expr {[lindex $macro_places [expr {($column + 1) * 8 + 1}]] - $floorplan(keepout)}]
  foreach y0 [list $a_y $b_y] {
    set blockage [odb::dbBlockage_create $block [to_grid $left $dbu] [to_grid $y0 $dbu] \
      [to_grid $right $dbu] [to_grid [expr {$y0 + $bank_height}] $dbu]]
    $blockage setSoft
  }
}

if {$floorplan(pin_def) ne ""} {
  # pins of another layout
  # A grade that shares the part's footprint takes every signal pin, box and layer from that
  # part's DEF, since its own macro rows may move and the chip's floorplan must not.
  set def_text [exec sed -n {/^PINS/,/^END PINS/p} $floorplan(pin_def)]
  set copied 0
  foreach entry [regexp -all -inline {\n +- [^;]*;} $def_text] {
    if {[string match "*+ SPECIAL*" $entry]} { continue }
    if {![regexp {^\s*- (\S+) } $entry -> name]
        || ![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1]
        || ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $entry -> status x y]} {
      error "pin entry not understood in $floorplan(pin_def): $entry"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "pin $name of $floorplan(pin_def) is not a port of $design" }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] \
      [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    # DEF's FIXED is FIRM in the database.
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    incr copied
  }
  puts "pins: $copied copied from $floorplan(pin_def)"
} else {
  # detector pins in bus order, centred on the channel
  set channel_middle [expr {($b_top + $a_y) / 2.0}]
  set east_count [llength $pins(east)]
  set index 0
  foreach pin $pins(east) {
    set y [expr {$channel_middle + ($index - ($east_count - 1) / 2.0) * $pins(pitch)}]
    place_pin -pin_name $pin -layer $pins(hor_layer) -location [list $die_width $y] -force_to_die_boundary
    incr index
  }

  # clocks, resets and scan below the gaps; each chain's ports below its stripe
  set gap_middle {}
  for {set column 0} {$column < 3} {incr column} {
    lappend gap_middle [expr {[lindex $macro_places [expr {$column * 8 + 1}]] + $bank_width + $bank_gap / 2.0}]
  }
  set south_places [list \
    clk [expr {[lindex $gap_middle 1] - 5}] rst_n [expr {[lindex $gap_middle 1] + 5}] \
    scan_en [expr {[lindex $gap_middle 1] - 15}] test_mode [expr {[lindex $gap_middle 1] + 15}] \
    ring_clk [expr {[lindex $gap_middle 0] - 5}] ring_rst_n [expr {[lindex $gap_middle 0] + 5}]]
  set core_chains [expr {$scan(chains) - 1}]
  for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    if {$chain == $scan(ring_chain)} {
      set middle [lindex $gap_middle 0]
    } else {
      set middle [expr {$core_x0 + $core_width * ($chain + 0.5) / $core_chains}]
    }
    lappend south_places "$scan(in_port)\[$chain\]" [expr {$middle - 25}] "$scan(out_port)\[$chain\]" [expr {$middle + 25}]
  }
  foreach {pin x} $south_places {
    place_pin -pin_name $pin -layer $pins(ver_layer) -location [list $x 0] -force_to_die_boundary
  }

  # pulse compressor west, ring north
  set west_span [expr {[llength [get_ports $pins(west)]] * $pins(pitch) / 2.0}]
  set_io_pin_constraint -pin_names [get_ports $pins(west)] \
    -region left:[expr {$channel_middle - $west_span}]-[expr {$channel_middle + $west_span}]
  set north_span [expr {[llength [get_ports $pins(north)]] * $pins(pitch) / 2.0}]
  set north_middle [lindex $gap_middle 0]
  set_io_pin_constraint -pin_names [get_ports $pins(north)] \
    -region top:[expr {$north_middle - $north_span}]-[expr {$north_middle + $north_span}]
  place_pins -hor_layers $pins(hor_layer) -ver_layers $pins(ver_layer)
}

foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [llength [[lindex $bpins 0] getBoxes]] == 0} {
    error "pin [$bterm getName] was not placed"
  }
}

# outline report
set core_area [expr {$core_width * $core_height}]
set report [open $report_dir/1_floorplan.txt w]
puts $report "outline               $outline_source"
puts $report "cell_area_um2         [format %.1f $cell_area]"
puts $report "macro_area_um2        [format %.1f $macro_area]"
puts $report "die_um                [format %.3f $die_width] x [format %.3f $die_height]"
puts $report "core_um               [format %.3f $core_width] x [format %.3f $core_height]"
puts $report "die_ratio             [format %.4f [expr {$die_width / $die_height}]]"
puts $report "start_utilization     [format %.4f [expr {($cell_area + $macro_area) / $core_area}]]"
puts $report "bank_gap_um           [format %.2f $bank_gap]"
puts $report "end_strip_um          [format %.2f $end_strip]"
puts $report "north_strip_um        [format %.2f [expr {$core_y1 - $a_y - $bank_height}]]"
puts $report "south_strip_um        [format %.2f [expr {$b_y - $core_y0}]]"
puts $report "channel_um            [format %.2f [expr {$a_y - $b_top}]]"
foreach {inst x y orient} $macro_places {
  puts $report "macro [$inst getName] [$inst getOrient] [format %.3f [expr {double([lindex [$inst getLocation] 0]) / $dbu}]] [format %.3f [expr {double([lindex [$inst getLocation] 1]) / $dbu}]]"
}
puts $report "east_pins_south_to_north $pins(east)"
close $report
puts [exec cat $report_dir/1_floorplan.txt]

write_db $build_dir/1_floorplan.odb
