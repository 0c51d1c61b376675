source [file dirname [info script]]/setup.tcl

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $views/*.lef]] {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design llrf
constrain $func_sdc

# scan flops now, so that the outline is sized on their area; chains are stitched after placement
set_dft_config -max_length $scan_max_length -clock_mixing no_mix
report_dft_config
scan_replace

# scan_replace takes the dual-output sdfrbp for dfrtp; where Q_N is unused the
# single-output sdfrtp is the same flop in less area
set block [ord::get_db_block]
set single [[ord::get_db] findMaster sky130_fd_sc_hd__sdfrtp_1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__sdfrbp_1" || [[$inst findITerm Q_N] getNet] ne "NULL"} continue
  set name [$inst getName]
  $inst rename ${name}_dual
  set replacement [odb::dbInst_create $block $single $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$replacement findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
}

# until the chains are stitched, each scan flop shifts into itself, so that no scan input floats
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
}

write_db $build/2_scan.odb
