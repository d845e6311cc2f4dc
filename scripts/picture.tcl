# Layout picture of a DEF (PICTURE_DEF) as a PNG (PICTURE_PNG)
set flow_root [file normalize [file join [file dirname [info script]] ..]]
set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
set lib_dir [expr {[info exists ::env(FLOW_BUILD)] ? "$::env(FLOW_BUILD)/lib" : "$flow_root/build/flow/lib"}]

read_lef $pdk_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk_ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach lef [glob $lib_dir/*.lef] { read_lef $lef }
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set width_um [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set pixels [expr {[info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 1600}]
set resolution [expr {$width_um / double($pixels)}]

# The rails and taps would cover the cells, so only the straps and the cells are drawn.
gui::show "
  gui::set_display_controls {Layers/*} visible false
  gui::set_display_controls {Layers/met5} visible true
  gui::set_display_controls {Layers/met4} visible true
  gui::set_display_controls {Nets/Power} visible true
  gui::set_display_controls {Nets/Ground} visible true
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Misc/Instances/names} visible true
  save_image -resolution $resolution $::env(PICTURE_PNG)
" false

if {![file exists $::env(PICTURE_PNG)]} { error "no picture written" }
