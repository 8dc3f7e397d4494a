# deliberate test bug: buffers stacked on the core's corner until placed utilization reaches 60%
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/results/asap7/martos_tlb/base/6_final.odb"}]
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : $database}]
read_db $database
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]

set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set cell_area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
set added 0
while {100 * $area / $core_area < 60} {
  set inst [odb::dbInst_create $block $master extra_buffer_$added]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
  set area [expr {$area + $cell_area}]
  incr added
}
puts [format "added %d buffers, utilization %.1f%%" $added [expr {100 * $area / $core_area}]]
write_db $output
