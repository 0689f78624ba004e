# Clock gates' clock pins reached on M2 during the detailed route
#
# Sign-off's DRC read one V1.S.2 violation (corner-to-corner spacing of two V1 cuts under M2 line ends, at
# least 23 nm) on backend-5a's and on backend-5f's layout, each at the CLK pin of an ICGx8DC_ASAP7_75t_SL:
# the router dropped a V1 on one of the pin's M1 tabs, 18 nm corner to corner from a V1 of the cell's own.
# The router's rules do not hold V1.S.2. The CLK and GCLK pins of the kit's clock gates each carry an M2
# line over their M1 tabs, joined to them by those V1 cuts. For the route, each gate takes a copy of its
# master in which the two pins are that M2 line and its cuts, and their M1 tabs are obstructions, so the
# router reaches the pins on M2 from above and puts no V1 near the cell's own. After the route each gate
# goes back to the kit's master, whose pins hold the same shapes, and the copies' library is deleted, so
# the netlist, the timing and the GDS see the kit's cell alone. The timer cannot take a cell without a
# Liberty view in a master swap (it crashed so), so these procedures run where no Liberty is read.

set m2_access_pins {CLK GCLK}
set m2_access_suffix _m2_access

# LEF text of a copy of master whose named pins are reached on M2 alone: their M1 shapes become
# obstructions. The copy goes in by read_lef, so that the timer knows its cell.
proc m2_access_lef {master pins} {
  set um [expr {double([[$master getLib] getDbUnitsPerMicron])}]
  set rect {apply {{box um} {format "RECT %.4f %.4f %.4f %.4f ;" [expr {[$box xMin] / $um}] \
    [expr {[$box yMin] / $um}] [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]}}}
  set symmetry {}
  foreach {axis test} {X getSymmetryX Y getSymmetryY R90 getSymmetryR90} {
    if {[$master $test]} {
      lappend symmetry $axis
    }
  }
  lassign [$master getOrigin] x y
  set lines [list "MACRO [$master getName]$::m2_access_suffix" "  CLASS [$master getType] ;" \
    [format "  ORIGIN %.4f %.4f ;" [expr {$x / $um}] [expr {$y / $um}]] \
    [format "  SIZE %.4f BY %.4f ;" [expr {[$master getWidth] / $um}] [expr {[$master getHeight] / $um}]]]
  if {$symmetry != {}} {
    lappend lines "  SYMMETRY $symmetry ;"
  }
  lappend lines "  SITE [[$master getSite] getName] ;"
  set obstructions {}
  foreach box [$master getObstructions] {
    lappend obstructions [list [[$box getTechLayer] getName] [{*}$rect $box $um]]
  }
  foreach name $pins {
    if {[$master findMTerm $name] == "NULL"} {
      utl::error FLW 91 "[$master getName] has no pin $name"
    }
  }
  foreach mterm [$master getMTerms] {
    set on_m2 [expr {[$mterm getName] in $pins}]
    set io [string map {INOUT INOUT INPUT INPUT OUTPUT OUTPUT} [$mterm getIoType]]
    lappend lines "  PIN [$mterm getName]" "    DIRECTION $io ;" "    USE [$mterm getSigType] ;"
    if {[$mterm getShape] != "NONE"} {
      lappend lines "    SHAPE [$mterm getShape] ;"
    }
    set moved 0
    foreach mpin [$mterm getMPins] {
      lappend lines "    PORT"
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$on_m2 && $layer == "M1"} {
          lappend obstructions [list M1 [{*}$rect $box $um]]
          incr moved
        } else {
          lappend lines "      LAYER $layer ;" "        [{*}$rect $box $um]"
        }
      }
      lappend lines "    END"
    }
    if {$on_m2 && $moved == 0} {
      utl::error FLW 90 "[$master getName] pin [$mterm getName] has no M1 shapes to take off"
    }
    lappend lines "  END [$mterm getName]"
  }
  lappend lines "  OBS"
  foreach entry $obstructions {
    lappend lines "    LAYER [lindex $entry 0] ;" "      [lindex $entry 1]"
  }
  lappend lines "  END" "END [$master getName]$::m2_access_suffix"
  return [join $lines \n]
}

# Every clock gate to a copy of its master; returns the list of {inst kit_master}.
proc m2_access_swap {block} {
  set db [ord::get_db]
  set swapped {}
  set copies [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} {
      continue
    }
    dict set copies [$master getName] $master
    lappend swapped [list $inst $master]
  }
  if {$swapped == {}} {
    utl::error FLW 94 "no clock gate in the block"
  }
  set lef [file join $::env(FLOW_DIR) m2_access.lef]
  set channel [open $lef w]
  puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  dict for {name master} $copies {
    puts $channel [m2_access_lef $master $::m2_access_pins]
  }
  puts $channel "END LIBRARY"
  close $channel
  read_lef -library $lef
  foreach entry $swapped {
    lassign $entry inst master
    set copy [$db findMaster [$master getName]$::m2_access_suffix]
    if {$copy == "NULL" || ![$inst swapMaster $copy]} {
      utl::error FLW 92 "[$inst getName] did not take the M2-access copy of [$master getName]"
    }
  }
  return $swapped
}

# Every gate back to the kit's master, then the library of the copies deleted. The router leaves on each
# pin of a gate its preferred access point, which lies on the copy's pin; a gate that went back to the kit's
# master with it kept a point on a deleted pin, and a later reader of the routed database stopped on it
# (DRT-1011 when sign-off's routing check read backend-7's layout). So the gates' points are cleared, every
# point of the copies' pins is deleted with them, and no pin of the block may keep one before the library
# goes.
proc m2_access_restore {swapped} {
  set block [ord::get_db_block]
  set libs {}
  foreach entry $swapped {
    lassign $entry inst master
    set copy [$inst getMaster]
    if {[$copy getName] != "[$master getName]$::m2_access_suffix"} {
      utl::error FLW 95 "[$inst getName] is a [$copy getName], not the M2-access copy of [$master getName]"
    }
    if {[lsearch -exact $libs [$copy getLib]] < 0} {
      lappend libs [$copy getLib]
    }
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
    if {![$inst swapMaster $master]} {
      utl::error FLW 93 "[$inst getName] did not go back to [$master getName]"
    }
  }
  # no gate may stay on a copy, whose library goes next
  foreach inst [$block getInsts] {
    if {[string match *$::m2_access_suffix [[$inst getMaster] getName]]} {
      utl::error FLW 73 "[$inst getName] is still on [[$inst getMaster] getName]"
    }
  }
  # no pin may keep an access point on a copy's pin
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      foreach point [$iterm getPrefAccessPoints] {
        set owner [[$point getMPin] getMaster]
        if {[lsearch -exact $libs [$owner getLib]] >= 0} {
          utl::error FLW 97 "[$inst getName]/[[$iterm getMTerm] getName] keeps an access point on [$owner getName]"
        }
      }
    }
  }
  set deleted 0
  foreach lib $libs {
    foreach master [$lib getMasters] {
      if {![string match *$::m2_access_suffix [$master getName]]} {
        utl::error FLW 96 "[$lib getName] holds [$master getName] beside the M2-access copies"
      }
    }
  }
  foreach point [$block getAccessPoints] {
    set mpin [$point getMPin]
    if {$mpin != "NULL" && [lsearch -exact $libs [[$mpin getMaster] getLib]] >= 0} {
      odb::dbAccessPoint_destroy $point
      incr deleted
    }
  }
  foreach lib $libs {
    odb::dbLib_destroy $lib
  }
  puts "access points of the M2-access copies deleted: $deleted"
  return [llength $swapped]
}
