source [file dirname [info script]]/setup.tcl

set mode $::env(MODE)
open_stage $::env(STAGE).odb [set ${mode}_sdc]

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks
set findings [string trim [utl::teeStringEnd]]
if {$findings ne ""} {
  error "$mode: check_setup is not clean"
}

# Unclocked register pins are allowed only where the pin is tied to a constant, as the
# breakpoint tables' unused port clocks are; any other stops the check.
utl::teeStringBegin
check_setup -verbose -no_clock
set findings [string trim [utl::teeStringEnd]]
set tied {}
foreach line [lrange [split $findings "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq ""} continue
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1 || [sta::pin_sim_logic_value [lindex $pins 0]] ni {0 1}} {
    error "$mode: unclocked register pin $name is not tied to a constant"
  }
  lappend tied $name
}
if {$findings ne "" && [llength $tied] == 0} {
  error "$mode: check_setup -no_clock said '$findings', which this check cannot read"
}
if {[llength $tied]} {
  puts "$mode constraints: [llength $tied] unclocked register pins, each tied to a constant: [join $tied {, }]"
}
puts "$mode constraints: every endpoint constrained, every query matched"
