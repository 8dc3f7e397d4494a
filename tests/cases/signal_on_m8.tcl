# deliberate test bug: one signal net gets a wire segment on M8, which only the supply mesh may use
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/results/asap7/martos_tlb/base/6_final.odb"}]
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : $database}]
read_db $database

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M8]
set net [$block findNet clk]
set wire [$net getWire]
if {$wire eq "NULL"} {
  error "clk has no wire to extend"
}
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath $layer ROUTED
$encoder addPoint 10000 20000
$encoder addPoint 20000 20000
$encoder end
puts "added an M8 segment to clk"
write_db $output
