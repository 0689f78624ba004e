# Liberty timing model of cte in one mode and corner

foreach variable {FLOW_DIR PLATFORM_DIR FINAL_ODB VIEW_SPEF VIEW_SDC VIEW_CORNER VIEW_LIB} {
  if {![info exists ::env($variable)]} {
    utl::error FLW 90 "$variable is not set"
  }
}
foreach file [list $::env(FINAL_ODB) $::env(VIEW_SPEF) $::env(VIEW_SDC) $::env(FLOW_DIR)/liberty.tcl] {
  if {![file readable $file]} {
    utl::error FLW 91 "cannot read $file"
  }
}
set corner $::env(VIEW_CORNER)
if {$corner ni {slow fast}} {
  utl::error FLW 92 "unknown corner $corner"
}

# One corner in the session. With both corners loaded, the fast model took the slow corner's clock-to-output.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140
source $::env(FLOW_DIR)/liberty.tcl
source [file join [file dirname [info script]] check gate_libs.tcl]
foreach lib [gate_libs [set ${corner}_libs]] {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
read_spef $::env(VIEW_SPEF)

# The mode's SDC, flattened, without set_driving_cell, port delays or port loads. The model writer would add the
# clock port's driving cell to every arc. It sets the port delays and loads aside itself, but the timer keeps the
# wire models that it reduced with the loads in place, and the model then counted each output's load twice.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source [file join [file dirname [info script]] check port_clocks.tcl]
puts "clocks generated inside the block, taken out: [port_clocks_only]"
set_propagated_clock [all_clocks]

file mkdir [file dirname $::env(VIEW_LIB)]
write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] -cell_name cte $::env(VIEW_LIB)
puts "[file tail $::env(VIEW_LIB)] written"
