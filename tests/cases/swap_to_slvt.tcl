# deliberate test bug: every RVT and LVT cell is swapped for its SLVT twin
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/results/asap7/martos_tlb/base/6_final.odb"}]
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : $database}]
read_db $database
set db [ord::get_db]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(\w+_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem]} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"
write_db $output
