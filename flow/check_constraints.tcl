source [file dirname [info script]]/setup.tcl

set mode $::env(MODE)
open_stage $::env(STAGE).odb [set ${mode}_sdc]

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set findings [string trim [utl::teeStringEnd]]
if {$findings ne ""} {
  error "$mode: check_setup is not clean"
}
puts "$mode constraints: every endpoint constrained, every query matched"
