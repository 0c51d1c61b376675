source [file dirname [info script]]/setup.tcl

read_db $build/$::env(STAGE).odb

# placement density over the macros, without wires
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -width 800 $::env(IMAGE)
} false
