source $::env(PLATFORM_TCL)
read_db $::env(RESULTS_DIR)/5_2_route.odb
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
source $results/5_eco_fill_cells.tcl

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 971 "no cell $name"
  }
  return $master
}

# fill cells go back where the new cells left them room, and the rest of each gap gets new ones
set taken [dict create]
foreach added [$block getInsts] {
  if {![string match eco_* [$added getName]] && ![string match spare_* [$added getName]]} continue
  set box [$added getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set given_way [dict create]
foreach fill $fill_cells {
  lassign $fill name master x y orient
  set master [find_master $master]
  set overlap 0
  if {[dict exists $taken $y]} {
    set right [expr {$x + [$master getWidth]}]
    foreach span [dict get $taken $y] {
      lassign $span left_edge right_edge
      if {$x < $right_edge && $left_edge < $right} {
        set overlap 1
        break
      }
    }
  }
  if {$overlap} {
    dict lappend given_way $y [list $x [expr {$x + [$master getWidth]}] $orient]
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}

# the sites of the fill cells that gave way and that no new cell took get new fill cells, widest first
set fill_masters {}
foreach name $::env(FILL_CELLS) {
  set master [[ord::get_db] findMaster $name]
  if {$master ne "NULL" && [lsearch -exact $fill_masters $master] < 0} {
    lappend fill_masters $master
  }
}
set fill_masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $fill_masters]
set narrowest [[lindex $fill_masters end] getWidth]
set new_fill 0
dict for {y spans} $given_way {
  set cells [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  foreach span $spans {
    lassign $span left right orient
    set pieces [list [list $left $right]]
    foreach cell $cells {
      lassign $cell cell_left cell_right
      set cut {}
      foreach piece $pieces {
        lassign $piece piece_left piece_right
        if {$cell_right <= $piece_left || $cell_left >= $piece_right} {
          lappend cut $piece
          continue
        }
        if {$cell_left > $piece_left} {
          lappend cut [list $piece_left $cell_left]
        }
        if {$cell_right < $piece_right} {
          lappend cut [list $cell_right $piece_right]
        }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lassign $piece x end
      while {$x + $narrowest <= $end} {
        foreach master $fill_masters {
          if {$x + [$master getWidth] <= $end} {
            set inst [odb::dbInst_create $block $master ECO_FILLER_$new_fill]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr new_fill
            set x [expr {$x + [$master getWidth]}]
            break
          }
        }
      }
    }
  }
}
global_connect
utl::info FLW 980 "[expr {[llength $fill_cells] - $restored}] fill cells gave way to new cells, $restored kept, $new_fill added in the gaps"
check_placement

write_db $results/5_route.odb
