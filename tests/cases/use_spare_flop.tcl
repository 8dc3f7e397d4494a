# deliberate test bug: the D input of the first spare flop leaves its tie-low net for the QN net of a flop of the
# design, as a metal fix would connect it, but the flop is still named and counted as a spare
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/results/asap7/martos_tlb/base/6_final.odb"}]
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : $database}]
read_db $database
set block [ord::get_db_block]

set spare [$block findInst spare_00_sdfh_1]
if {$spare eq "NULL"} {
  error "no spare flop spare_00_sdfh_1"
}
set source [$block findInst {u_apb.hold_data\[0\]$_DFFE_PP_}]
if {$source eq "NULL"} {
  error "no flop u_apb.hold_data\[0\]"
}
set net [[$source findITerm QN] getNet]
set pin [$spare findITerm D]
$pin disconnect
$pin connect $net
puts "D of spare_00_sdfh_1 moved to [$net getName]"
write_db $output
