# Port timing of the flat cte in one mode and corner, which its timing model must reproduce

foreach variable {FLOW_DIR PLATFORM_DIR FINAL_ODB VIEW_SPEF VIEW_SDC VIEW_CORNER VIEW_PORT_TIMING} {
  if {![info exists ::env($variable)]} {
    utl::error CHK 21 "$variable is not set"
  }
}
foreach file [list $::env(FINAL_ODB) $::env(VIEW_SPEF) $::env(VIEW_SDC) $::env(FLOW_DIR)/liberty.tcl] {
  if {![file readable $file]} {
    utl::error CHK 22 "cannot read $file"
  }
}
set corner $::env(VIEW_CORNER)
if {$corner ni {slow fast}} {
  utl::error CHK 23 "unknown corner $corner"
}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140
source $::env(FLOW_DIR)/liberty.tcl
source [file join [file dirname [info script]] gate_libs.tcl]
foreach lib [gate_libs [set ${corner}_libs]] {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
read_spef $::env(VIEW_SPEF)

# The model's SDC with the port loads, which are read before any timing so that the wire models include them.
# The model writer sets the derates aside, so they are removed here too.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source [file join [file dirname [info script]] port_clocks.tcl]
puts "clocks generated inside the block, taken out: [port_clocks_only]"
set_propagated_clock [all_clocks]
unset_timing_derate

source [file join [file dirname [info script]] port_timing.tcl]
file mkdir [file dirname $::env(VIEW_PORT_TIMING)]
set rows [port_timing $::env(VIEW_PORT_TIMING)]
puts "$corner: $rows port checks of the flat block"
