# Clock network of cte, for the clock tree check (flow/check/clock_tree.tcl) and the clock net reroute
# (flow/clock_reroute.tcl)

# Clock network below a net: cells passed, sink pins, and every pin on the clock
# path. A clock gate passes the clock from CLK; any other cell with a clock pin is
# a sink, and a cell without one passes it to its output.
proc network {net} {
  set cells {}
  set sinks {}
  set pins {}
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin_name [[$iterm getMTerm] getName]
      if {[string match ICG* [$master getName]] && $pin_name == "CLK"} {
        set output [$inst findITerm GCLK]
      } elseif {[$master isBlock] || [string equal -nocase $pin_name clk]} {
        lappend sinks $iterm
        continue
      } else {
        set output {}
        foreach candidate [$inst getITerms] {
          if {[$candidate isOutputSignal]} {
            set output $candidate
          }
        }
      }
      lappend cells $inst
      lappend pins $iterm
      if {$output != {} && [$output getNet] != "NULL" && [lsearch -exact $nets [$output getNet]] < 0} {
        lappend pins $output
        lappend nets [$output getNet]
      }
    }
  }
  return [list $cells $sinks $pins]
}

# Every pin of each clock's network with its slew, the larger of both edges.
proc clock_pin_slews {} {
  set slews {}
  set seen [dict create]
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      continue
    }
    foreach source [get_property $clock sources] {
      set net [[$::block findBTerm [get_full_name $source]] getNet]
      lassign [network $net] cells sinks pins
      foreach iterm [concat $sinks $pins] {
        if {[dict exists $seen $iterm]} {
          continue
        }
        dict set seen $iterm 1
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        # with both corners loaded, the property gives the larger corner's slew
        set slew {}
        foreach property {slew_max_rise slew_max_fall} {
          set value [get_property $pin $property]
          if {[string is double -strict $value]} {
            lappend slew $value
          }
        }
        if {$slew != {}} {
          lappend slews [list [tcl::mathfunc::max {*}$slew] $iterm]
        }
      }
    }
  }
  if {[llength $slews] == 0} {
    utl::error FLW 112 "no clock pin carries a slew"
  }
  return [lsort -real -decreasing -index 0 $slews]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
