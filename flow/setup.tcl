set flow [file dirname [info script]]
source $flow/config.tcl
set build $::env(BUILD)
set views $build/views
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set func_sdc constraints/llrf.func.sdc
set shift_sdc constraints/llrf.shift.sdc

set_thread_count $::env(THREADS)

# a query that matches nothing stops the run, so no constraint is dropped with only a warning
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ${command}_unchecked
  proc $command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list COMMAND_unchecked {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}

# corners
# both corners read the same typical SRAM views, which OpenSTA reports as a library read twice
suppress_message STA 1140
define_corners ss ff
read_liberty -corner ss $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ff $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib [lsort [glob $views/*.lib]] {
  read_liberty -corner ss $lib
  read_liberty -corner ff $lib
}

# database units
proc um {value} {
  return [expr {$value / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

# constraints and cell choice for a linked design
# Any warning while the constraints are read stops the run, so that none is dropped unseen.
proc constrain {sdc} {
  utl::teeStringBegin
  uplevel #0 [list source $sdc]
  set messages [utl::teeStringEnd]
  if {[regexp {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $messages warning]} {
    error "$sdc: $warning"
  }
  set_dont_use [concat {*}[lmap pattern $::dont_use_cells {get_lib_cells */$pattern}]]
}

# a stage opens the previous database under the functional constraints
proc open_stage {database {sdc ""}} {
  read_db $::build/$database
  constrain [expr {$sdc eq "" ? $::func_sdc : $sdc}]
  set ::env(MIN_ROUTING_LAYER) $::min_routing_layer
  set ::env(MAX_ROUTING_LAYER) $::max_routing_layer
  set ::env(MIN_CLK_ROUTING_LAYER) $::min_clock_routing_layer
  source $::platform/setRC.tcl
}
