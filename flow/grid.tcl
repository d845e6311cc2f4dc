# Power grid: met1 rails, met4 and met5 straps, met5 pins on the west and east edges
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/2_scan.odb

add_global_connection -net $grid(power_net) -pin_pattern {^VPWR$} -power
add_global_connection -net $grid(power_net) -pin_pattern {^VPB$}
add_global_connection -net $grid(power_net) -pin_pattern {^vccd1$}
add_global_connection -net $grid(ground_net) -pin_pattern {^VGND$} -ground
add_global_connection -net $grid(ground_net) -pin_pattern {^VNB$}
add_global_connection -net $grid(ground_net) -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -power $grid(power_net) -ground $grid(ground_net)

# core grid
define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer met4 -width $grid(met4_width) -pitch $grid(met4_pitch) -offset $grid(met4_offset)
add_pdn_stripe -grid core -layer met5 -width $grid(met5_width) -pitch $grid(met5_pitch) -offset $grid(met5_offset) \
  -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The met5 straps cross every macro and drop onto its met4 supply ring.
define_pdn_grid -name macros -macro -cells [list $bank_master $table_master] \
  -halo [list $grid(macro_halo) $grid(macro_halo) $grid(macro_halo) $grid(macro_halo)] -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen

# Block pins at the strap ends only
# The grid generator makes every met5 strap a pin along its whole length, so a feed at the pins
# would reach the middle of the die. A hard block is fed by the chip's ring at its edges, so we
# keep a square at the west and east end of each strap and drop the rest.
set block [ord::get_db_block]
set met5 [[ord::get_db_tech] findLayer met5]
set die [$block getDieArea]
set pin_length [expr {round($grid(met5_width) * [$block getDbUnitsPerMicron])}]
foreach net [list $grid(power_net) $grid(ground_net)] {
  set bterm [$block findBTerm $net]
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getDX] > 2 * $pin_length} {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  foreach strap [lsort -unique $straps] {
    lassign $strap low high
    foreach {left right} [list [$die xMin] [expr {[$die xMin] + $pin_length}] \
                               [expr {[$die xMax] - $pin_length}] [$die xMax]] {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $met5 $left $low $right $high
      $bpin setPlacementStatus FIRM
    }
  }
  puts "grid pins: $net fed at [llength [lsort -unique $straps]] straps on the west and east edges"
}

foreach net [list $grid(power_net) $grid(ground_net)] {
  check_power_grid -net $net
}

write_db $build_dir/3_grid.odb
