source [file join [file dirname [info script]] bumps.tcl]

read_db $::env(IR_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# a grid script in IR_GRID replaces the database's grid, so that grids can be compared before routing
if {[info exists ::env(IR_GRID)] && $::env(IR_GRID) ne ""} {
  pdngen -ripup
  pdngen -reset
  source $::env(IR_GRID)
  pdngen
}

# sheet and cut resistances of the kit, which the platform leaves at zero on M8 and M9
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# power per instance from a sign-off power report, with the specified macro power added to each macro's own
# as sign-off adds it. cells that the report does not name get its mean.
set report [open $::env(IR_POWER)]
gets $report header
while {[gets $report line] >= 0} {
  set fields [split $line \t]
  set power([lindex $fields 0]) [lindex $fields end]
}
close $report

set macro_mw [dict create fakeram7_128x64 1.2 fakeram_32x46 0.5 thermal_droop_sensor 2.1]
set logic_sum 0.0
set logic_count 0
foreach name [array names power] {
  if {![string match *u_ram $name] && $name ne "u_sensor"} {
    set logic_sum [expr {$logic_sum + $power($name)}]
    incr logic_count
  }
}
set logic_mean [expr {$logic_sum / $logic_count}]

set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  if {[info exists power($name)]} {
    set watts $power($name)
  } else {
    set watts $logic_mean
  }
  if {[dict exists $macro_mw [$master getName]]} {
    set watts [expr {$watts + [dict get $macro_mw [$master getName]] * 1e-3}]
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  set total [expr {$total + $watts}]
}
utl::info FLW 940 [format "%.2f mW assigned" [expr {$total * 1e3}]]

# the bump pads become the only pins of each rail
proc feed_at_bumps {name sources} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set net [$block findNet $name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  foreach source $sources {
    lassign $source layer x y
    set x [expr {round($x * 1000)}]
    set y [expr {round($y * 1000)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - 800}] [expr {$y - 800}] [expr {$x + 800}] [expr {$y + 800}]
  }
  $pin setPlacementStatus FIRM
}

array set sources [bump_sources]
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
feed_at_bumps VDD $sources(VDD)
feed_at_bumps VSS $sources(VSS)

# drop maps at a 1 um grid. they are the GUI's heat maps, so this runs in openroad -gui with an offscreen display.
set out $::env(IR_OUT)
file mkdir $out

# macro outlines, for the breakdown by layer
set micron [$block getDbUnitsPerMicron]
set outlines [open $out/macros.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  puts $outlines [format "%s %.3f %.3f %.3f %.3f" [string map {\\ {}} [$inst getName]] \
    [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
    [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}
close $outlines
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv
  gui::set_heatmap IRDrop Net $net
  gui::set_heatmap IRDrop GridX 1
  gui::set_heatmap IRDrop GridY 1
  foreach layer {M1 M4 M5 M6 M7 M8 M9} {
    gui::set_heatmap IRDrop Layer $layer
    gui::set_heatmap IRDrop rebuild
    gui::dump_heatmap IRDrop $out/$net.$layer.csv
  }
}
exit
