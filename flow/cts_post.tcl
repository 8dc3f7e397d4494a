global sram_clocks
set block [ord::get_db_block]

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]
}

# leaf nets with flops below a root net, through its buffers but not through clock gates
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set has_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        set has_registers 1
      }
    }
    if {$has_registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getAvgXY]
    }
  }
  return ""
}

# A leaf buffer of the tree that stands off the centre of its sinks drives the far ones over a long wire: in one run, a
# stage_clk leaf at the west end of its 11 sinks (a 50 um wire) and a pclk leaf 28 um from the centre of its 16 sinks gave
# clock pin slews of 74.8 and 60.5 ps at TT against the sign-off limit of 60 ps. Each leaf buffer with two sinks or more and more than
# leaf_offset_um from the centre of its sinks moves there, and is legalized with the repairs below.
set leaf_offset_um 10
set micron [$block getDbUnitsPerMicron]
set leaves_moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![is_clock_buffer $inst]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  set leaf 1
  foreach sink [$net getITerms] {
    if {[$sink getInst] eq $inst} continue
    if {[is_clock_buffer [$sink getInst]]} {
      set leaf 0
      break
    }
    lassign [$sink getAvgXY] found x y
    if {!$found} {
      set box [[$sink getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
  if {!$leaf || $sinks < 2} continue
  set box [$inst getBBox]
  set centre_x [expr {$sum_x / $sinks}]
  set centre_y [expr {$sum_y / $sinks}]
  set buffer_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set buffer_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set offset [expr {hypot($buffer_x - $centre_x, $buffer_y - $centre_y) / $micron}]
  if {$offset <= $leaf_offset_um} continue
  $inst setLocation [expr {int($centre_x - [[$inst getMaster] getWidth] / 2)}] [expr {int($centre_y - [[$inst getMaster] getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  incr leaves_moved
  utl::info FLW 976 [format "leaf buffer %s moved %.1f um to the centre of its %d sinks" [$inst getName] $offset $sinks]
}
utl::info FLW 977 "$leaves_moved leaf buffers moved to the centre of their sinks"

# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the register tree leaf whose buffer is nearest. Hung on the leaf directly, its 25 fF and the wire to it slowed every clock edge on that leaf past the slew limit.
set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_index 0
dict for {name root_name} $sram_clocks {
  set inst [$block findInst $name]
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    utl::error FLW 973 "clock net $root_name of $name is gone after the tree"
  }
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  if {!$found} {
    set box [$inst getBBox]
    set pin_x [$box xMin]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set best ""
  set best_distance inf
  foreach leaf [leaf_nets $root] {
    set location [driver_location $leaf]
    if {$location eq "" || ![lindex $location 0]} continue
    set distance [expr {abs([lindex $location 1] - $pin_x) + abs([lindex $location 2] - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 974 "no leaf of $root_name to clock $name from"
  }
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$sram_index]
  set buffer_net [odb::dbNet_create $block clknet_sram_$sram_index]
  incr sram_index
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $buffer_net
  $clock_pin connect $buffer_net

  # the buffer stands in the pin channel, just outside the SRAM halo, and is legalized with the repairs below
  set box [$inst getBBox]
  set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  set buffer_x [expr {$pin_x + $side * round(2.5 * $micron) - ($side < 0 ? [$sram_buffer_master getWidth] : 0)}]
  $buffer setLocation $buffer_x [expr {$pin_y - [$sram_buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 975 [format "%s/clk on its own buffer from %s, %.1f um from the leaf buffer" $name [$best getName] [expr {$best_distance / double($micron)}]]
}
global_connect

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)

# Sign-off holds scan_en constant in both modes, so only its hold is repaired from here on. Its setup against the mean arrival fails at the early clock gates and, under the crossing bound, at the pclk flops.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
