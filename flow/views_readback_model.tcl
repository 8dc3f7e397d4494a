source [file join [file dirname [info script]] views_readback.tcl]
set corner $::env(VIEWS_CORNER)
set model martos_tlb_$corner.lib

# setup, hold and unloaded clock to output are stored sums of the same delays, so they may differ only by rounding.
# A loaded clock to output adds the load through its driver's table at the driver, while the flat design sees it at the end of the port wire, through the wire's resistance.
proc tolerance {check load} {
  return [expr {$check eq "output" && $load > 0 ? 5.0 : 0.5}]
}

if {![file exists $readback/flat_$corner.tcl]} {
  fail "$model cannot be compared: the flat timing at $corner is missing"
  finish
}
source $readback/flat_$corner.tcl

read_view thermal_droop_sensor_$corner.lib {read_liberty $views/thermal_droop_sensor_$corner.lib}
if {[llength [get_lib_cells -quiet */thermal_droop_sensor]] == 1} {
  pass "thermal_droop_sensor_$corner.lib holds thermal_droop_sensor with [llength [get_lib_pins */thermal_droop_sensor/*]] pins"
} else {
  fail "thermal_droop_sensor_$corner.lib holds no thermal_droop_sensor"
}

read_view $model {read_liberty $views/$model}
read_view martos_tlb_top.v {
  read_verilog $readback/martos_tlb_top.v
  link_design martos_tlb_top
}
if {[[get_cells u_block] liberty_cell] eq "NULL"} {
  fail "$model does not provide martos_tlb"
  finish
}
pass "$model links to the [llength [get_ports *]] ports of the design as cell martos_tlb_$corner/martos_tlb"

# arcs of the model
set roles {setup setup hold hold {Reg Clk to Q} output}
set model_arcs {}
set model_inputs {}
set model_outputs {}
foreach clock {clk pclk} {
  foreach pin [get_pins u_block/*] {
    set name [$pin port_name]
    foreach edge [get_timing_edges -from [get_pins u_block/$clock] -to $pin] {
      if {![dict exists $roles [$edge role]]} {
        fail "$model has an arc of type [$edge role] from $clock to $name"
        continue
      }
      set check [dict get $roles [$edge role]]
      if {$check eq "output"} {
        lappend model_outputs $name
      } else {
        lappend model_inputs $name
      }
      foreach arc [$edge timing_arcs] {
        dict set model_arcs [list $name $check $clock [$arc to_edge_name]] [list $edge $arc]
      }
    }
  }
}

# ports with arcs
foreach {kind flat_ports model_ports} [list inputs $inputs [lsort -unique $model_inputs] outputs $outputs [lsort -unique $model_outputs]] {
  set missing {}
  foreach name $flat_ports {
    if {$name ni $model_ports} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name $model_ports {
    if {$name ni $flat_ports} {
      lappend extra $name
    }
  }
  if {[llength $missing] || [llength $extra]} {
    fail "$model $kind: [llength $missing] timed ports without an arc ([lrange $missing 0 4]), [llength $extra] arcs on untimed ports ([lrange $extra 0 4])"
  } else {
    pass "$model has arcs on exactly the [llength $flat_ports] $kind that the flat design times"
  }
}

# compared arcs
set rows {}
set worst {}
set over 0
set missing {}
foreach key [lsort -dictionary [dict keys $arcs]] {
  lassign $key name check load clock edge
  set flat [dict get $arcs $key]
  set model_key [list $name $check $clock $edge]
  if {![dict exists $model_arcs $model_key]} {
    lappend rows [format "  %-16s %-6s %5s %-5s %-5s %9.2f %9s %9s" $name $check $load $clock $edge $flat none -]
    lappend missing "$check arc from $clock to $name ($edge)"
    continue
  }
  if {$check eq "output"} {
    set_load -pin_load $load [get_ports $name]
  }
  lassign [dict get $model_arcs $model_key] timing_edge arc
  set value [expr {1e12 * [lindex [$timing_edge arc_delays $arc] end]}]
  set difference [expr {$value - $flat}]
  lappend rows [format "  %-16s %-6s %5s %-5s %-5s %9.2f %9.2f %9.2f" $name $check $load $clock $edge $flat $value $difference]
  if {abs($difference) > [tolerance $check $load]} {
    incr over
  }
  set group [expr {$check eq "output" ? ($load > 0 ? "loaded output" : "unloaded output") : $check}]
  if {![dict exists $worst $group] || abs($difference) > abs([dict get $worst $group])} {
    dict set worst $group $difference
  }
}
note "arcs at $corner in ps, flat design against $model, load in fF (setup, hold and unloaded output within 0.5, loaded output within 5.0):"
note [format "  %-16s %-6s %5s %-5s %-5s %9s %9s %9s" port arc load clock edge flat model difference]
foreach row $rows {
  note $row
}
foreach absent $missing {
  fail "$model has no $absent"
}
set summary [join [lmap {group difference} $worst {format "%s %.2f" $group $difference}] ", "]
set compared [expr {[llength $rows] - [llength $missing]}]
if {$over || [llength $missing]} {
  fail "$model: [llength $missing] of [llength $rows] arcs missing, $over differ from flat timing beyond tolerance (largest differences: $summary ps)"
} elseif {$compared} {
  pass "$model: $compared arcs agree with flat timing at $corner (largest differences: $summary ps)"
} else {
  fail "$model: no arc was compared"
}

finish
