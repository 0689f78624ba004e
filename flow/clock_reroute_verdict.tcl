# Per-net verdict of the clock reroute stage (flow/clock_reroute.tcl), in plain Tcl so that tclsh runs its cases

# The pin of a routed net that reads highest after the route among those that read within the limit before it or
# are new, or among all of its pins where every one was over: {pin before after}, before empty for a new pin.
proc clock_reroute_worst_pin {limit pins} {
  set within {}
  foreach entry $pins {
    lassign $entry - before
    if {$before eq {} || $before <= $limit} {
      lappend within $entry
    }
  }
  if {$within == {}} {
    set within $pins
  }
  return [lindex [lsort -real -decreasing -index 2 $within] 0]
}

# Routed nets whose route put a pin of theirs over the limit. Takes a dict of each net, by its name before the
# route, to its pins {pin before after}, and gives a dict of each rejected net to the pin that rejected it. A pin
# already over the limit before the route does not reject it, since the route did not put it there.
proc clock_reroute_verdict {limit routes} {
  if {![string is double -strict $limit]} {
    error "the limit '$limit' is not a number"
  }
  set rejected [dict create]
  dict for {net pins} $routes {
    if {[llength $pins] == 0} {
      error "no pin of $net"
    }
    foreach entry $pins {
      lassign $entry pin before after
      if {[llength $entry] != 3 || ![string is double -strict $after]
          || ($before ne {} && ![string is double -strict $before])} {
        error "unreadable slews of $net: $entry"
      }
    }
    lassign [clock_reroute_worst_pin $limit $pins] pin before after
    if {$after > $limit && ($before eq {} || $before <= $limit)} {
      dict set rejected $net [list $pin $before $after]
    }
  }
  return $rejected
}

# Cases, where tclsh runs this file with them
# Each case holds one limit line, pin lines of a net, a pin and its slews before and after the route ("-"
# before for a new pin), and one line naming the nets that must be rejected, which may name none.
if {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]} {
  if {$::argc == 0} {
    puts "FAIL clock reroute verdict: no case given"
    exit 1
  }
  set status 0
  foreach path $::argv {
    set name [file rootname [file tail $path]]
    if {[catch {open $path} channel]} {
      puts "FAIL $name: $channel"
      set status 1
      continue
    }
    set text [read $channel]
    close $channel

    set limit {}
    set expected {}
    set expectations 0
    set routes [dict create]
    set unparsed {}
    foreach line [split $text \n] {
      set words [regexp -all -inline {\S+} $line]
      if {[llength $words] == 0 || [string match #* [lindex $words 0]]} {
        continue
      }
      switch -- [lindex $words 0] {
        limit {
          if {[llength $words] != 2 || $limit ne {}} {
            lappend unparsed $line
          }
          set limit [lindex $words 1]
        }
        pin {
          if {[llength $words] != 5} {
            lappend unparsed $line
            continue
          }
          lassign $words - net pin before after
          if {$before eq "-"} {
            set before {}
          }
          dict lappend routes $net [list $pin $before $after]
        }
        rejected {
          incr expectations
          set expected [lsort [lrange $words 1 end]]
        }
        default {
          lappend unparsed $line
        }
      }
    }
    if {$unparsed != {} || $limit eq {} || $expectations != 1 || [dict size $routes] == 0} {
      puts "FAIL $name: unparsed case, [llength $unparsed] unreadable lines, $expectations rejected lines,\
        [dict size $routes] nets, limit '$limit'"
      set status 1
      continue
    }

    if {[catch {clock_reroute_verdict $limit $routes} rejected]} {
      puts "FAIL $name: no verdict: $rejected"
      set status 1
      continue
    }
    set figures {}
    dict for {net record} $rejected {
      lassign $record pin before after
      lappend figures "$net at $pin, [expr {$before eq {} ? "new" : "$before ps"}] to $after ps"
    }
    set got [lsort [dict keys $rejected]]
    if {$got ne $expected} {
      puts "FAIL $name: rejected {$got}, expected {$expected}"
      set status 1
    } else {
      set listed [expr {$figures == {} ? "" : ": [join $figures {; }]"}]
      puts "PASS $name: [llength $got] of [dict size $routes] routes rejected$listed"
    }
  }
  exit $status
}
