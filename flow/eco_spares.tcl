# one cluster, each cell with its count. The kit has no two-input multiplexer, so AO22 with a spare inverter makes one.
set spare_mix {
  INVx1 inv 4
  BUFx2 buf 2
  NAND2x1 nand2 3
  NOR2x1 nor2 3
  AOI21x1 aoi21 2
  OAI21x1 oai21 2
  AOI22x1 aoi22 1
  OAI22x1 oai22 1
  AO22x1 ao22 2
  SDFHx1 sdfh 2
  TIEHIx1 tiehi 1
  TIELOx1 tielo 1
}
set spare_reach_um 24
set spare_grid {9 3}
set tie_loads 20

set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# centres of the logic cells, spares and fill aside
set logic_x {}
set logic_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [lsearch -exact $added_cells $inst] >= 0} continue
  set box [$inst getBBox]
  lappend logic_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  lappend logic_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

proc nearest_logic {x y} {
  global logic_x logic_y
  set best 1e30
  set found {}
  foreach cell_x $logic_x cell_y $logic_y {
    set distance [expr {hypot($cell_x - $x, $cell_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set found [list $cell_x $cell_y]
    }
  }
  return [list $best {*}$found]
}

# clusters on a grid over the core, each moved onto the nearest logic, and more where logic is still out of reach
lassign $spare_grid columns rows
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_width [expr {[$core dx] / double($micron)}]
set core_height [expr {[$core dy] / double($micron)}]
set centres {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_left + ($column + 0.5) * $core_width / $columns}]
    set y [expr {$core_bottom + ($row + 0.5) * $core_height / $rows}]
    lassign [nearest_logic $x $y] distance cell_x cell_y
    if {$distance < $spare_reach_um / 2.0} {
      lappend centres [list $cell_x $cell_y]
    }
  }
}

set reach {}
foreach cell_x $logic_x cell_y $logic_y {
  set best 1e30
  foreach centre $centres {
    lassign $centre x y
    set best [expr {min($best, hypot($cell_x - $x, $cell_y - $y))}]
  }
  lappend reach $best
}
while 1 {
  set worst -1
  set worst_index -1
  set index 0
  foreach distance $reach {
    if {$distance > $worst} {
      set worst $distance
      set worst_index $index
    }
    incr index
  }
  if {$worst <= $spare_reach_um} break
  set x [lindex $logic_x $worst_index]
  set y [lindex $logic_y $worst_index]
  lappend centres [list $x $y]
  set updated {}
  foreach distance $reach cell_x $logic_x cell_y $logic_y {
    lappend updated [expr {min($distance, hypot($cell_x - $x, $cell_y - $y))}]
  }
  set reach $updated
}
utl::info FLW 981 "[llength $centres] spare clusters, every logic cell within [format %.1f $worst] um of one"

# the cells of each cluster, inputs tied low and outputs open
set spare_count 0
set cluster 0
foreach centre $centres {
  set name [format spare_%02d $cluster]
  set inputs {}
  foreach {kind short count} $spare_mix {
    for {set index 1} {$index <= $count} {incr index} {
      set inst [add_cell $kind ${name}_${short}_$index]
      dict set targets $inst [list [expr {[lindex $centre 0] * $micron}] [expr {[lindex $centre 1] * $micron}]]
      incr spare_count
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
  }
  set tie_index 0
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_loads} {
    set tie [add_cell TIELOx1 ${name}_tie_$tie_index]
    dict set targets $tie [list [expr {[lindex $centre 0] * $micron}] [expr {[lindex $centre 1] * $micron}]]
    set net [add_net ${name}_low_$tie_index]
    connect $tie L $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_loads - 1}]] {
      connect [$iterm getInst] [[$iterm getMTerm] getName] $net
    }
    incr tie_index
  }
  puts "spare cluster $name at [format {%.1f %.1f} {*}$centre] um, $tie_index tie cells"
  incr cluster
}
utl::info FLW 982 "$spare_count spare cells in [llength $centres] clusters"
