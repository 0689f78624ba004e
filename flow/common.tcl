# Opening of every flow stage: libraries at both corners, the stage's input database, wire RC

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
# The fast Liberty lacks a few arcs of the slow one, and each macro has one
# view for both corners; both are reported once per cell and expected.
suppress_message STA 1111
suppress_message STA 1140
source $::env(FLOW_DIR)/liberty.tcl

# clock gates timed in every mode
# The kit makes each clock gate's CLK to GCLK arc conditional on its enables,
# and OpenSTA passes no clock edge through a gate whose SE is held high. In
# shift mode that left every register behind a gate untimed, and 769 hold
# misses at FF on backend-4i that sign-off reads went unseen and unrepaired.
# The stages read copies of the sequential libraries without that condition,
# written once into the flow folder.
proc unconditioned_gates {lib} {
  if {![string match *_SEQ_* [file tail $lib]]} {
    return $lib
  }
  set copy [regsub {\.gz$} $::env(FLOW_DIR)/libs/[file tail $lib] {}]
  if {[file exists $copy]} {
    return $copy
  }
  set channel [open $lib]
  if {[string match *.gz $lib]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  set removed [regsub -all -line {^[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {} text]
  if {$removed == 0} {
    utl::error FLW 16 "no clock gate condition found in $lib"
  }
  file mkdir [file dirname $copy]
  set partial $copy.[pid]
  set channel [open $partial w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $partial $copy
  return $copy
}
set slow_libs [lmap lib $slow_libs {unconditioned_gates $lib}]
set fast_libs [lmap lib $fast_libs {unconditioned_gates $lib}]
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

read_db $::env(IN_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(FLOW_DIR)/reports

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Read an SDC and stop on any timer warning while reading it, so that a
# constraint that matches nothing fails the stage instead of scrolling by.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "reading $sdc: $message"
  }
  set warnings [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $log]
  if {[llength $warnings] > 0} {
    utl::error FLW 2 "$sdc: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

# Unconstrained endpoints, missing clocks or port delays, loops. Before the
# chains are stitched, inputs that drive nothing (scan_in) need no input
# delay and unconnected scan inputs of flops are no endpoints. The timer's own
# multiple-clock check ignores set_sense -stop_propagation, which the mode SDCs
# use at the clock switch, so register clocks are counted here instead.
# Asynchronous inputs have no input delay and are bounded by set_max_delay alone, as sign-off expects; the timer's
# check_setup still lists them and the first flops they reach, so such a bound is looked for before a listing counts.
proc bounded_by_max_delay {direction objects} {
  if {[llength $objects] == 0} {
    return 0
  }
  # sta::with_output_to_variable runs its body in its own frame, so the body is passed as a ready command.
  sta::with_output_to_variable report [list report_checks $direction $objects -path_delay max]
  return [string match "*Path Group: path delay*" $report]
}

proc check_constraints {} {
  sta::with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
      -loops -generated_clocks
  }
  set problems {}
  set section ""
  foreach line [split $report "\n"] {
    if {[string match "Warning:*" $line]} {
      set section $line
      continue
    }
    set item [string trim $line]
    if {$item == ""} {
      continue
    }
    if {[string match "*missing set_input_delay*" $section]} {
      set net [[$::block findBTerm $item] getNet]
      if {$net == "NULL" || [llength [$net getITerms]] == 0} {
        continue
      }
      if {[bounded_by_max_delay -from [get_ports $item]]} {
        continue
      }
    }
    if {[string match "*missing set_output_delay*" $section] && [bounded_by_max_delay -to [get_ports $item]]} {
      continue
    }
    if {[string match "*unconstrained endpoint*" $section] \
        && [bounded_by_max_delay -to [get_pins -quiet [string map {[ \\[ ] \\]} $item]]]} {
      continue
    }
    if {[string match "*unconstrained endpoint*" $section] && [string match */SI $item]} {
      set inst [$::block findInst [string map {[ \\[ ] \\]} [string range $item 0 end-3]]]
      if {$inst != "NULL" && [[$inst findITerm SI] getNet] == "NULL"} {
        continue
      }
    }
    lappend problems "$section $item"
  }
  if {[llength $problems] > 0} {
    puts [join $problems "\n"]
    utl::error FLW 3 "check_setup: [llength $problems] problems, first: [lindex $problems 0]"
  }
  set multiple {}
  foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]] > 1} {
      lappend multiple [get_full_name $pin]
    }
  }
  if {[llength $multiple] > 0} {
    utl::error FLW 8 "[llength $multiple] register clock pins have more than one clock, first [lindex $multiple 0]"
  }
}

proc check_legal {} {
  utl::teeStringBegin
  set failed [catch {check_placement -verbose} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 4 "check_placement: $message"
  }
}

# Slew and capacitance repair with the test inputs free
# Each mode holds scan_en and test_mode by case analysis, which hides their
# nets from design repair, and the clock gates that the tree stage clones add
# loads to the test_mode net after placement (2.3 ns of slew at SS on the
# builder's gates on backend-4i). So the case analysis is lifted for the
# repair and for the count, and set again to the mode's value.
proc repair_electrical {case_value args} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design {*}$args
  set_case_analysis $case_value [get_ports {scan_en test_mode}]
}

proc electrical_misses {case_value} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set misses [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set_case_analysis $case_value [get_ports {scan_en test_mode}]
  return $misses
}

# A stage fails on any slew or capacitance miss, at either corner.
proc check_electrical {stage case_value report} {
  lassign [electrical_misses $case_value] slew capacitance
  puts $report [format "slew misses         %8d" $slew]
  puts $report [format "capacitance misses  %8d" $capacitance]
  if {$slew > 0 || $capacitance > 0} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    report_check_types -max_slew -max_capacitance -violators > $::report_dir/${stage}_electrical.txt
    set_case_analysis $case_value [get_ports {scan_en test_mode}]
    close $report
    write_db $::env(FLOW_DIR)/${stage}_failed.odb
    utl::error FLW 15 "$stage: $slew slew and $capacitance capacitance misses, see ${stage}_electrical.txt"
  }
}

# Legalisation that keeps the macro channels free of logic
# The channels are soft blockages, which the detailed placer does not see, so
# a cell that repair grows or adds beside a channel can be legalised into it
# (five on backend-4i's final layout). Buffers and delay cells may stay there,
# as at placement. Any other cell in a channel is legalised again with every
# other cell locked and the channels blocked for that pass.
proc channel_intruders {channels} {
  set intruders {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
        || [regexp {^(BUF|INV|HB)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach channel $channels {
      lassign $channel x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        lappend intruders $inst
        break
      }
    }
  }
  return $intruders
}

proc legalize {args} {
  set channels {}
  foreach blockage [$::block getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  detailed_placement {*}$args
  set intruders [channel_intruders $channels]
  if {[llength $intruders] == 0} {
    return
  }
  puts "legalize: [llength $intruders] cells in the macro channels placed again"

  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED" && [lsearch -exact $intruders $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set hard {}
  foreach channel $channels {
    lappend hard [odb::dbBlockage_create $::block {*}$channel]
  }
  foreach inst $intruders {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach blockage $hard {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set intruders [channel_intruders $channels]
  if {[llength $intruders] > 0} {
    utl::error FLW 14 "legalize: [llength $intruders] cells still in the macro channels, first [[lindex $intruders 0] getName]"
  }
}

# Signal pins of a macro whose centre misses the M4 track pattern. The
# fakerams' pins are M4 bars on their left edge.
proc macro_pins_off_track {inst} {
  set grid [$::block findTrackGrid [$::tech findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count pitch
  set off 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] != "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($centre - $origin) % $pitch} {
      incr off
    }
  }
  return $off
}

# Macros placed, inside the die, on the manufacturing and site grids, with their
# signal pins on the M4 tracks, and apart
proc check_macros {} {
  set die [$::block getDieArea]
  set grid [$::tech getManufacturingGrid]
  set boxes {}
  set problems {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend problems "$name is not placed"
      continue
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend problems "$name lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    if {$x % [dbu 0.054]} {
      lappend problems "$name is off the site grid"
    }
    set off_track [macro_pins_off_track $inst]
    if {$off_track > 0} {
      lappend problems "$name has $off_track signal pins off the M4 tracks"
    }
    foreach other $boxes {
      lassign $other other_name x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        lappend problems "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $problems] > 0} {
    utl::error FLW 7 "illegal macros: [join $problems {; }]"
  }
}

# Supply nets: the grid alone before placement (unplaced cells count as
# unconnected), every cell's supply pins once the cells are placed.
proc check_supplies {{scope cells}} {
  set options [expr {$scope == "grid" ? "-floorplanning" : ""}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      utl::error FLW 5 "check_power_grid $net: $message"
    }
  }
  set floating 0
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
        incr floating
      }
    }
  }
  if {$floating > 0} {
    utl::error FLW 6 "$floating supply pins are on no net"
  }
}

# Module instances from synthesis, by hierarchical path
set module_of [dict create]
if {[file exists $::env(FLOW_DIR)/instances_by_module.txt]} {
  set map [open $::env(FLOW_DIR)/instances_by_module.txt]
  while {[gets $map line] >= 0} {
    lassign [split $line " "] module path
    dict set module_of $path $module
  }
  close $map
}

# module type and path of the innermost module instance that holds an instance
proc owner {inst_name} {
  set parts [split $inst_name /]
  for {set n [expr {[llength $parts] - 1}]} {$n > 0} {incr n -1} {
    set path [join [lrange $parts 0 [expr {$n - 1}]] /]
    if {[dict exists $::module_of $path]} {
      return [list [dict get $::module_of $path] $path]
    }
  }
  return {cte {}}
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm == "NULL"} {
    utl::error FLW 40 "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 41 "no port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# overflow total of a global route, from its congestion table
proc route_overflow {command} {
  utl::teeStringBegin
  {*}$command
  set route_log [utl::teeStringEnd]
  set overflow -1
  foreach line [split $route_log "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
      set overflow $total
    }
  }
  if {$overflow < 0} {
    utl::error FLW 60 "no overflow total in the report of '$command'"
  }
  return $overflow
}

# Repairs on a global route: the router follows the changed nets from before
# the repairs, and routes them again after legalisation. Returns the overflow.
proc repair_on_route {repairs congestion_report} {
  global_route -start_incremental
  uplevel 1 $repairs
  legalize -max_displacement {100 100}
  check_legal
  global_connect
  set overflow [route_overflow [list global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $congestion_report]]
  estimate_parasitics -global_routing
  return $overflow
}

proc write_stage {} {
  write_db $::env(OUT_ODB)
}
