# deliberate test bug: way 2 of bank 1 is turned from MY to R0 in place, so its pins face away from its channel
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/results/asap7/martos_tlb/base/6_final.odb"}]
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : $database}]
read_db $database

set turned 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  if {![regexp {bank\D*1\D.*way\D*2\D} [$inst getName]]} continue
  set box [$inst getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  $inst setPlacementStatus PLACED
  $inst setOrient R0
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $left - [$box xMin]}] [expr {$y + $bottom - [$box yMin]}]
  $inst setPlacementStatus FIRM
  incr turned
}
puts "turned $turned ways to R0"
write_db $output
