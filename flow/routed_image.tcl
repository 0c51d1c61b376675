source [file dirname [info script]]/setup.tcl

read_db $build/$::env(STAGE).odb

# routed wires over the macros, without fill and power
gui::show {
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  save_image -width 1600 $::env(IMAGE)
} false
