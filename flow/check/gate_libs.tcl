# Clock gates timed in every mode, in the views and the checks as in the flow's stages
# The kit makes each clock gate's CLK to GCLK arc conditional on ENA or SE, and OpenSTA passes no clock edge through
# a gate whose SE is held high. In shift mode every register behind a gate would then go untimed: backend-5a's
# shift-mode timing models had no arc at the five scan inputs whose first flop sits behind a gate. The flow's stages
# write copies of the sequential libraries without that condition into the flow folder (flow/common.tcl), and the
# views and checks read those copies. A missing copy stops the script.
proc gate_libs {libs} {
  set read {}
  foreach lib $libs {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set copy [regsub {\.gz$} $::env(FLOW_DIR)/libs/[file tail $lib] {}]
      if {![file readable $copy]} {
        utl::error CHK 31 "cannot read $copy, the flow stages' copy of [file tail $lib] without the clock gate\
          condition"
      }
      set lib $copy
    }
    lappend read $lib
  }
  return $read
}
