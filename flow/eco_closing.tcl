source $::env(PLATFORM_TCL)
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set micron [$block getDbUnitsPerMicron]

# fill gives way to the changes, and the finishing step fills again
remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

set added_cells {}
set moved_cells {}
set touched_nets {}
proc touch {net} {
  global touched_nets
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} return
  if {[lsearch -exact $touched_nets $net] < 0} {
    lappend touched_nets $net
  }
}

# hold: a buffer in front of each listed input pin, placed beside it
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set index 0
foreach name $::env(ECO_HOLD_PINS) {
  # a register is named by its RTL name, which synthesis extends with its cell type after a dollar sign, and the
  # database escapes its brackets
  set stem [string map {[ \\[ ] \\]} [file dirname $name]]
  set matches {}
  foreach candidate [$block getInsts] {
    set candidate_name [$candidate getName]
    if {$candidate_name eq $stem || [string first "$stem\$" $candidate_name] == 0} {
      lappend matches $candidate
    }
  }
  if {[llength $matches] != 1} {
    utl::error FLW 940 "[llength $matches] instances match the hold pin $name"
  }
  set inst [lindex $matches 0]
  set iterm [$inst findITerm [file tail $name]]
  set old_net [$iterm getNet]
  set buffer [odb::dbInst_create $block $hold_master eco_hold_$index]
  set new_net [odb::dbNet_create $block eco_hold_${index}_net]
  $iterm disconnect
  $iterm connect $new_net
  [$buffer findITerm A] connect $old_net
  [$buffer findITerm Y] connect $new_net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend added_cells $buffer
  touch $old_net
  touch $new_net
  utl::info FLW 941 "eco_hold_$index in front of $name"
  incr index
}

# clock slew: each listed leaf buffer goes to the centre of its sinks, since its slew comes from the wire to the far ones
foreach name $::env(ECO_CENTRE_BUFFERS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 942 "no clock buffer $name"
  }
  set output [$inst findITerm Y]
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach sink [[$output getNet] getITerms] {
    if {[$sink getInst] eq $inst} continue
    lassign [$sink getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [$inst getLocation] old_x old_y
  set new_x [expr {int($sum_x / $sinks - $width / 2)}]
  set new_y [expr {int($sum_y / $sinks - $height / 2)}]
  $inst setPlacementStatus PLACED
  $inst setLocation $new_x $new_y
  lappend moved_cells $inst
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  utl::info FLW 943 [format "%s moved from %.1f %.1f to %.1f %.1f um, the centre of %d sinks" $name \
    [expr {double($old_x) / $micron}] [expr {double($old_y) / $micron}] [expr {double($new_x) / $micron}] [expr {double($new_y) / $micron}] $sinks]
}

# only the new and moved cells are legalized
set changed [concat $added_cells $moved_cells]
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {20 5}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# the touched nets lose their wires and are routed again
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
utl::info FLW 944 "[llength $added_cells] cells added, [llength $moved_cells] moved, [llength $touched_nets] nets routed again"
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $results/maze.log -verbose 1
if {[check_antennas]} {
  utl::error FLW 945 "antenna violations after the change"
}
write_db $results/5_route.odb
