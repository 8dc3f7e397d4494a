source $::env(PLATFORM_TCL)
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_START)
set block [ord::get_db_block]
set eco_points [dict create]
source $::env(ECO_POINTS)
set results $::env(RESULTS_DIR)
set vt $::env(ECO_VT)

# the start layout, to prove afterwards that no start cell moved
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# fill cells give way while the change is placed and routed, and are put back afterwards wherever the new cells leave room
set fill_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill_cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
utl::info FLW 970 "[llength $fill_cells] fill cells taken out"

source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 971 "no cell $name"
  }
  return $master
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 972 "no net $name in the start layout"
  }
  return $net
}

set added_cells {}
set touched_nets {}
proc add_cell {kind name} {
  global block vt added_cells
  set inst [odb::dbInst_create $block [find_master ${kind}_ASAP7_75t_$vt] $name]
  lappend added_cells $inst
  return $inst
}

proc add_net {name} {
  global block touched_nets
  set net [odb::dbNet_create $block $name]
  lappend touched_nets $net
  return $net
}

proc connect {inst pin net} {
  global touched_nets
  [$inst findITerm $pin] connect $net
  if {[lsearch -exact $touched_nets $net] < 0} {
    lappend touched_nets $net
  }
}

# a point of the start design in the wanted polarity, through a new inverter where the layout has only the other
proc literal {point polarity} {
  global eco_points
  if {[dict exists $eco_points $point $polarity]} {
    return [find_net [lindex [dict get $eco_points $point $polarity] 0]]
  }
  set other [expr {$polarity eq "true" ? "inverted" : "true"}]
  if {![dict exists $eco_points $point $other]} {
    utl::error FLW 973 "point $point is not in the start layout"
  }
  set name eco_[regsub -all {[^A-Za-z0-9]+} $point _]_$polarity
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  set inverter [add_cell INVx1 ${name}_inv]
  connect $inverter A [find_net [lindex [dict get $eco_points $point $other] 0]]
  set net [add_net $name]
  connect $inverter Y $net
  return $net
}

# the root of a point's net takes a new gate, whose output keeps the net and its loads
proc rebuild_root {net kind inputs start_pin name} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    utl::error FLW 974 "net [$net getName] has [llength $drivers] drivers"
  }
  set driver [lindex $drivers 0]
  set old [add_net ${name}_start]
  $driver disconnect
  $driver connect $old
  set gate [add_cell $kind $name]
  foreach pin {A1 A2 A3} input $inputs {
    connect $gate $pin $input
  }
  connect $gate $start_pin $old
  connect $gate Y $net
  return $gate
}

# the change: purge also for a CONFIG write that turns parity checking on
set enable_term {{u_apb.config_write true} {u_apb.hold_data[0] true} {u_apb.check_enable inverted}}
set patch_gates {}
set index 0
foreach net_name [dict get $eco_points purge true] {
  set inputs {}
  foreach item $enable_term {
    lappend inputs [literal {*}$item]
  }
  lappend patch_gates [rebuild_root [find_net $net_name] AO31x2 $inputs B eco_purge_or_$index]
  incr index
}
set index 0
foreach net_name [dict get $eco_points purge inverted] {
  set inputs {}
  foreach item $enable_term {
    lassign $item point polarity
    lappend inputs [literal $point [expr {$polarity eq "true" ? "inverted" : "true"}]]
  }
  lappend patch_gates [rebuild_root [find_net $net_name] OA31x2 $inputs B1 eco_purge_and_$index]
  incr index
}
set patch_cells $added_cells
utl::info FLW 975 "[llength $patch_cells] cells added for the change"

# places: each gate at the mean of its loads, each inverter beside the gate it feeds
proc mean_of_pins {iterms} {
  set x 0
  set y 0
  set count 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found px py
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
    incr count
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc loads_of {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} {
        lappend loads $other
      }
    }
  }
  return $loads
}

set targets [dict create]
foreach gate $patch_gates {
  dict set targets $gate [mean_of_pins [loads_of $gate]]
}
foreach inst $patch_cells {
  if {[dict exists $targets $inst]} continue
  set gates {}
  foreach load [loads_of $inst] {
    lappend gates [$load getInst]
  }
  dict set targets $inst [dict get $targets [lindex $gates 0]]
}

# spare cells for later metal-only changes, in clusters spread over the logic
source $::env(ECO_SPARES)

# only the new cells are legalized, every start cell is locked where it is
set start_status [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added_cells $inst] >= 0} continue
  dict set start_status $inst [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $added_cells {
  lassign [dict get $targets $inst] x y
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
global_connect
detailed_placement -max_displacement {30 10}
dict for {inst status} $start_status {
  $inst setPlacementStatus $status
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} continue
  lassign [dict get $start_places $name] x y orient
  lassign [$inst getLocation] now_x now_y
  if {$x != $now_x || $y != $now_y || $orient ne [$inst getOrient]} {
    utl::warn FLW 976 "start cell $name moved"
    incr moved
  }
}
if {$moved} {
  utl::error FLW 977 "$moved start cells moved"
}

# a trial on an unrouted start ends here
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "place"} {
  write_db $results/5_eco_placed.odb
  exit
}

# The router rips up nets whose wires meet a new cell, and stops (DRT-1231) at a pin of such a net that has no
# access point, because access is computed only for the nets it was asked to route. So the signal nets of every
# cell beside a new cell are routed again as well.
set micron [$block getDbUnitsPerMicron]
set near_x [expr {$micron * 1}]
set near_y [expr {$micron * 3 / 10}]
set is_added [dict create]
foreach inst $added_cells {
  dict set is_added $inst 1
}
set is_touched [dict create]
foreach net $touched_nets {
  dict set is_touched $net 1
}
set cells_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [dict exists $is_added $inst]} continue
  dict lappend cells_by_row [[$inst getBBox] yMin] $inst
}
proc reroute_nets_of {inst} {
  global touched_nets is_touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $is_touched $net]} continue
    lappend touched_nets $net
    dict set is_touched $net 1
  }
}
set start_nets [llength $touched_nets]
foreach added $added_cells {
  set box [$added getBBox]
  dict for {bottom insts} $cells_by_row {
    if {$bottom < [$box yMin] - $near_y - [$box getDY] || $bottom > [$box yMax] + $near_y} continue
    foreach inst $insts {
      set other [$inst getBBox]
      if {[$other xMax] < [$box xMin] - $near_x || [$other xMin] > [$box xMax] + $near_x} continue
      if {[$other yMax] < [$box yMin] - $near_y || [$other yMin] > [$box yMax] + $near_y} continue
      reroute_nets_of $inst
    }
  }
}
utl::info FLW 984 "[expr {[llength $touched_nets] - $start_nets}] nets of cells beside the new cells routed again"

# the nets whose pins changed lose their wires and are routed again, with the new nets
proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
destroy_wires $touched_nets
global_route -end_incremental
utl::info FLW 978 "[llength $added_cells] cells added, [llength $touched_nets] nets routed again"

# a pin left without an access point is read from the log, its cell's nets lose their wires, and routing goes on
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $results/maze.log -verbose 1]
set route_log $::env(LOG_DIR)/5_eco.log
for {set attempt 1} {[catch {detailed_route {*}$route_arguments} message]} {incr attempt} {
  if {$attempt > 4 || ![string match *DRT-1231* $message]} {
    utl::error FLW 985 "detailed routing failed: $message"
  }
  set stream [open $route_log]
  set log [read $stream]
  close $stream
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
  set retried 0
  foreach {line pin} $pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend touched_nets $net
        incr retried
      }
    }
  }
  if {!$retried} {
    utl::error FLW 986 "detailed routing stopped at a pin without access, and no net of it could be routed again"
  }
  utl::warn FLW 987 "detailed routing stopped at a pin without access; $retried nets routed again, attempt [expr {$attempt + 1}]"
  global_route -start_incremental
  global_route -end_incremental
}
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_arguments
}
if {[check_antennas]} {
  utl::error FLW 979 "antenna violations left after three repairs"
}

# the routed change and the start's fill cells, for the fill step
set fill_record [open $results/5_eco_fill_cells.tcl w]
puts $fill_record [list set fill_cells $fill_cells]
close $fill_record
write_db $results/5_2_route.odb
