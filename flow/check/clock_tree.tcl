# Clock tree of cte in one mode and corner: skew and insertion of the core tree, and clock-path slew

set limits [dict create skew 80.0 insertion 350.0]
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
  dict set limits skew $::env(CLOCK_SKEW_LIMIT)
}
if {[info exists ::env(CLOCK_INSERTION_LIMIT)]} {
  dict set limits insertion $::env(CLOCK_INSERTION_LIMIT)
}
# the link clock that drives the core in each rate mode
set core_clocks [dict create rate64 lclk_hi rate32 lclk_lo]

set failures 0
proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

foreach variable {CHECK_ODB CHECK_MODE CHECK_CORNER CHECK_SDC FLOW_DIR PLATFORM_DIR} {
  if {![info exists ::env($variable)]} {
    utl::error CHK 11 "$variable is not set"
  }
}
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
foreach file [list $::env(CHECK_ODB) $::env(CHECK_SDC) $::env(FLOW_DIR)/liberty.tcl] {
  if {![file readable $file]} {
    utl::error CHK 12 "cannot read $file"
  }
}
if {$corner ni {slow fast}} {
  utl::error CHK 13 "unknown corner $corner"
}

# one corner, as sign-off reads it
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140
source $::env(FLOW_DIR)/liberty.tcl
source [file join [file dirname [info script]] gate_libs.tcl]
foreach lib [gate_libs [set ${corner}_libs]] {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# parasitics: a SPEF if given, extraction on a routed database, else the
# placement estimate with the clock wires on M5 as the clock tree stage has them
source $::env(PLATFORM_DIR)/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] != "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) != ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "SPEF $::env(CHECK_SPEF)"
} elseif {$routed} {
  # The extractor annotates the database, not the timer, so its result goes
  # through a SPEF. Read straight after extraction, the check saw no wires and
  # 201 ps of insertion on backend-4i, where the SPEF gives 358.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file join [file dirname $::env(CHECK_ODB)] clock_check_${mode}_$corner.spef]
  write_spef $spef
  read_spef $spef
  set parasitics "extracted, $spef"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Clock-path slew limits that the SDC sets, recorded as it is read
set clock_slew_limits {}
rename set_max_transition check_set_max_transition
proc set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    set objects [lindex $args end]
    set value [lindex $args end-1]
    lappend ::clock_slew_limits [list $value $objects]
  }
  uplevel 1 [list check_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
rename set_max_transition {}
rename check_set_max_transition set_max_transition
set_propagated_clock [all_clocks]
puts "NOTE $mode at $corner: [file tail $::env(CHECK_ODB)], $::env(CHECK_SDC), $parasitics"

# A routed database must have every clock net annotated.
if {$routed} {
  sta::with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    utl::error CHK 17 "no parasitic annotation summary: [string range $annotation 0 200]"
  }
  puts "NOTE parasitics: $unannotated drivers unannotated"
  if {$unannotated > 100} {
    utl::error CHK 18 "$unannotated drivers without parasitics on a routed database"
  }
}

# the clock network below a net (flow/clock_network.tcl)
source [file join [file dirname [file dirname [info script]]] clock_network.tcl]

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_pin {iterm} {
  return [get_pins [pin_name $iterm]]
}

# Latest arrival of the clock's rising edge at a pin, from clock paths only: the
# pin's plain arrival would also count the switch's enables, which are data.
proc clock_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set latest {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string first " $clock ^ (clock prop)" [$path tag]] >= 0} {
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$latest == {} || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

# core tree: every sink below the switch's root OR
set root [$block findInst u_clk_switch/u_root_or]
if {$root == "NULL"} {
  utl::error CHK 14 "no u_clk_switch/u_root_or"
}
lassign [network [[$root findITerm Y] getNet]] core_cells core_sinks core_pins
set srams 0
set registers 0
foreach iterm $core_sinks {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    incr srams
  } else {
    incr registers
  }
}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
result core_sinks [expr {$srams == $macros && $registers > 0}] \
  "$registers register and $srams of $macros SRAM clock pins below u_clk_switch/u_root_or/Y"

# skew and insertion from the link clock pin, in the rate modes at the slow corner
if {[dict exists $core_clocks $mode] && $corner == "slow"} {
  set clock [dict get $core_clocks $mode]
  if {[get_clocks -quiet $clock] == {}} {
    utl::error CHK 15 "$::env(CHECK_SDC) defines no clock $clock"
  }
  sta::worst_slack -max
  set latest {}
  set earliest {}
  set sram_sum 0.0
  set register_sum 0.0
  set missing {}
  foreach iterm $core_sinks {
    set pin [sta_pin $iterm]
    set arrival [clock_arrival $pin $clock]
    if {$arrival == {}} {
      lappend missing [pin_name $iterm]
      continue
    }
    if {$latest == {} || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [pin_name $iterm]]
    }
    if {$earliest == {} || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [pin_name $iterm]]
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set sram_sum [expr {$sram_sum + $arrival}]
    } else {
      set register_sum [expr {$register_sum + $arrival}]
    }
  }
  result clocked [expr {[llength $missing] == 0}] \
    "[llength $missing] core sinks without a $clock arrival [lrange $missing 0 4]"
  if {[llength $missing] == 0} {
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    result skew [expr {$skew <= [dict get $limits skew]}] [format \
      "%.1f ps from %s, limit %.0f (earliest %.1f ps at %s, latest at %s)" $skew $clock [dict get $limits skew] \
      [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 1]]
    result insertion [expr {[lindex $latest 0] <= [dict get $limits insertion]}] [format \
      "%.1f ps from %s, limit %.0f" [lindex $latest 0] $clock [dict get $limits insertion]]
    set root_arrival [clock_arrival [get_pins u_clk_switch/u_root_or/Y] $clock]
    puts [format "NOTE %s: root %.1f ps, mean register %.1f ps, mean SRAM %.1f ps" $clock $root_arrival \
      [expr {$register_sum / $registers}] [expr {$srams > 0 ? $sram_sum / $srams : 0.0}]]
  }
}

# clock-path slew at every pin of each clock's network, where the SDC limits it
if {[llength $clock_slew_limits] == 0} {
  puts "NOTE slew: $::env(CHECK_SDC) sets no clock-path max transition"
} else {
  set limit [tcl::mathfunc::min {*}[lmap entry $clock_slew_limits {lindex $entry 0}]]
  set pins 0
  set worst {0.0 {}}
  set over {}
  set checked [dict create]
  set unslewed 0
  foreach clock [all_clocks] {
    # A clock generated inside the block (scan_apb, the APB branch of scan_clk in shift mode) has its pins in its
    # master's network, which the walk from the master's port reaches through the clock mux.
    if {[get_property $clock is_generated]} {
      puts "NOTE slew: [get_name $clock] is a generated clock, read in its master's network"
      continue
    }
    foreach source [get_property $clock sources] {
      if {[get_property $source direction] != "input"} {
        utl::error CHK 16 "clock [get_name $clock] starts on [get_full_name $source], not on a port"
      }
      set net [[$block findBTerm [get_full_name $source]] getNet]
      lassign [network $net] cells sinks path_pins
      foreach iterm [concat $sinks $path_pins] {
        if {[dict exists $checked $iterm]} {
          continue
        }
        dict set checked $iterm 1
        set pin [sta_pin $iterm]
        set slew {}
        foreach property {slew_max_rise slew_max_fall} {
          set value [get_property $pin $property]
          if {[string is double -strict $value]} {
            lappend slew $value
          }
        }
        if {$slew == {}} {
          # a pin held by case analysis in this mode carries no clock
          incr unslewed
          continue
        }
        incr pins
        set slew [tcl::mathfunc::max {*}$slew]
        if {$slew > [lindex $worst 0]} {
          set worst [list $slew [pin_name $iterm]]
        }
        if {$slew > $limit} {
          lappend over [pin_name $iterm]
        }
      }
    }
  }
  puts "NOTE slew: $unslewed clock network pins carry no slew in $mode (held by case analysis)"
  result clock_slew [expr {$pins > 0 && [llength $over] == 0}] [format \
    "%d clock pins, worst %.1f ps at %s, limit %.1f ps, %d over %s" $pins [lindex $worst 0] [lindex $worst 1] \
    $limit [llength $over] [lrange $over 0 4]]
}

if {$failures > 0} {
  utl::error CHK 10 "clock tree check: $failures checks failed"
}
