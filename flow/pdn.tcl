source [file dirname [info script]]/setup.tcl

open_stage 4_taps.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_strap_pitch -offset [expr {$met4_strap_pitch / 2}]
# The met5 straps are twice the met4 width, so that every met4 to met5 via has two cuts.
# One cut at an SRAM ring carries the macro's whole current in the static drop analysis.
set met5_strap_width [expr {2 * $strap_width}]
add_pdn_stripe -grid core -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch -offset [expr {$met5_strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# sram rings
# The met5 straps cross each SRAM and land on the met4 sides of its ring.
set sram_masters [lsort -unique [lmap cell [get_cells -filter "ref_name =~ sky130_sram_*" *] {get_property $cell ref_name}]]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# feed points
# Block pins sit only at the west and east ends of the met5 straps, where the block is fed.
set block [ord::get_db_block]
set die [$block getDieArea]
set met5 [[$block getTech] findLayer met5]
set feed [dbu $strap_width]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $name]
  }
  foreach pin [$term getBPins] {
    odb::dbBPin_destroy $pin
  }
  $term setIoType INOUT
  $term setSigType [$net getSigType]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $met5} continue
      if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} continue
      foreach x0 [list [$die xMin] [expr {[$die xMax] - $feed}]] {
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $met5 $x0 [$wire yMin] [expr {$x0 + $feed}] [$wire yMax]
        $pin setPlacementStatus FIRM
      }
    }
  }
}

write_db $build/5_pdn.odb
