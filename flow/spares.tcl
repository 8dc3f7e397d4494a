# spare cells for later metal-only changes, added after detailed placement so that the clock tree, the repairs and
# the router see them. The flow sources this inside a procedure, and the spare script shares its variables through
# procedures, so everything runs at the global level.
uplevel #0 [list set spare_script [file join [file dirname [info script]] eco_spares.tcl]]
uplevel #0 {
  set block [ord::get_db_block]
  set vt L
  set added_cells {}
  set targets [dict create]

  proc add_cell {kind name} {
    global block vt added_cells
    set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      utl::error FLW 990 "no cell ${kind}_ASAP7_75t_$vt"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend added_cells $inst
    return $inst
  }

  proc add_net {name} {
    global block
    return [odb::dbNet_create $block $name]
  }

  proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
  }

  source $spare_script

  # only the spares are legalized, every other cell stays where the placer left it
  set placed_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend placed_cells $inst
    }
  }
  foreach inst $added_cells {
    lassign [dict get $targets $inst] x y
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
  detailed_placement -max_displacement {30 10}
  foreach inst $placed_cells {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

source [file join [file dirname [info script]] supplies.tcl]
