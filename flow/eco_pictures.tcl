read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]
set out $::env(ECO_PICTURES)
file mkdir $out
set micron [$block getDbUnitsPerMicron]

# the whole routed block: signal routing with the supply nets and fill hidden, the change's cells highlighted
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
select -type Inst -name eco_* -highlight 1
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]] -width 1600 $out/block.png
gui::clear_highlights -1
gui::clear_selections

# cluster map: the spare cells highlighted over the placement, without wires
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
select -type Inst -name spare_* -highlight 0
save_image -area [list 0 0 [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]] -width 1600 $out/spare_clusters.png
gui::clear_highlights -1
gui::clear_selections

# each gate of the change, close up: cell outlines, the change's cells highlighted, and the routing of their nets
# only, since every net drawn would hide them
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
set change_nets {}
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend change_nets [$net getName]
    }
  }
}
set margin [expr {6 * $micron}]
foreach gate [$block getInsts] {
  if {![string match eco_purge_* [$gate getName]]} continue
  set box [$gate getBBox]
  set left [expr {[$box xMin] - $margin}]
  set bottom [expr {[$box yMin] - $margin}]
  set right [expr {[$box xMax] + $margin}]
  set top [expr {[$box yMax] + $margin}]
  select -type Inst -name eco_* -highlight 1
  foreach net $change_nets {
    select -type Net -name $net -highlight 2
  }
  save_image -area [list [expr {$left / double($micron)}] [expr {$bottom / double($micron)}] \
    [expr {$right / double($micron)}] [expr {$top / double($micron)}]] -width 800 $out/[$gate getName].png
  gui::clear_highlights -1
  gui::clear_selections
}
