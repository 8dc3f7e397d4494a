read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]
set out $::env(ECO_PICTURES)
file mkdir $out
set micron [$block getDbUnitsPerMicron]

# cluster map: the spare cells highlighted over the placement, without wires
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
select -type Inst -name spare_* -highlight 0
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]] -width 2000 $out/spare_clusters.png
gui::clear_highlights -1
gui::clear_selections

# each gate of the change, close up with its inverter and wires
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
set margin [expr {8 * $micron}]
foreach gate [$block getInsts] {
  if {![string match eco_purge_* [$gate getName]]} continue
  set box [$gate getBBox]
  set left [expr {[$box xMin] - $margin}]
  set bottom [expr {[$box yMin] - $margin}]
  set right [expr {[$box xMax] + $margin}]
  set top [expr {[$box yMax] + $margin}]
  select -type Inst -name eco_* -highlight 1
  save_image -area [list [expr {$left / double($micron)}] [expr {$bottom / double($micron)}] \
    [expr {$right / double($micron)}] [expr {$top / double($micron)}]] -width 1200 $out/[$gate getName].png
  gui::clear_highlights -1
}
