# Timing models name clocks by the block's ports only
# The model writer leaves out every arc that a clock generated inside the block launches or captures, since the model
# has no pin for it. In shift mode the APB branch of scan_clk is such a clock (scan_apb), and backend-5a's flat port
# timing read 162 checks against it that the model lacked. The model and the flat port timing that checks it both
# take every clock generated on a pin inside the block out, after the mode's SDC, so that its master times its
# registers through the propagated branch. Returns the names taken out.
proc port_clocks_only {} {
  set removed {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    set inside 0
    foreach source [get_property $clock sources] {
      if {![$source is_top_level_port]} {
        set inside 1
      }
    }
    if {$inside} {
      lappend removed [get_name $clock]
      delete_generated_clock $clock
    }
  }
  return $removed
}
