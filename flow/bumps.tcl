proc bump_sources {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set sensor_centre {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "thermal_droop_sensor"} {
      set box [$inst getBBox]
      set sensor_centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    }
  }
  if {$sensor_centre eq ""} {
    error "no thermal_droop_sensor to place the bumps around"
  }

  # M9 straps by rail
  foreach net {VDD VSS} {
    set straps($net) {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        lappend straps($net) [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      }
    }
    set straps($net) [lsort -real -unique $straps($net)]
    if {![llength $straps($net)]} {
      error "$net has no M9 straps"
    }
    set points($net) {}
  }

  # 16 um pads at 25 um steps in two rows, the rails alternating, so that each rail has a pad every 50 um
  # along a row and the rows swap rails. the sensor sits midway between a VSS and a VDD pad of the lower row.
  # a pad feeds every M9 strap of its rail under it, at points 3.5 um apart.
  set half 8.0
  set die_width [expr {[[$block getDieArea] xMax] / double($micron)}]
  foreach y {10.0 55.0} row {0 1} {
    for {set k -7} {$k <= 7} {incr k} {
      set x [expr {$sensor_centre + 12.5 + 25.0 * $k}]
      if {$x - $half < 0 || $x + $half > $die_width} continue
      set net [expr {($k + $row) % 2 == 0 ? "VDD" : "VSS"}]
      foreach strap $straps($net) {
        if {abs($strap - $x) > $half - 1.0} continue
        foreach dy {-7.0 -3.5 0.0 3.5 7.0} {
          lappend points($net) [list M9 [format %.3f $strap] [format %.3f [expr {$y + $dy}]]]
        }
      }
    }
  }
  return [array get points]
}

# run as a script: print the sources for the sign-off configuration
if {[info exists ::env(BUMPS_DATABASE)]} {
  read_db $::env(BUMPS_DATABASE)
  array set points [bump_sources]
  foreach net {VDD VSS} {
    set lines {}
    set line "  "
    foreach point $points($net) {
      lassign $point layer x y
      set item "\[\"$layer\", $x, $y\], "
      if {[string length $line] + [string length $item] > 110} {
        lappend lines [string trimright $line]
        set line "  "
      }
      append line $item
    }
    lappend lines [string trimright $line]
    puts "sources.$net = \["
    puts [join $lines \n]
    puts "\]"
  }
}
