# deliberate test bug: one pin of the 100th flop of chain 3 is left unconnected. SE (the default) stops that flop from shifting, and SI cuts the chain in two.
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/results/asap7/martos_tlb/base/6_final.odb"}]
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : $database}]
set pin [expr {[info exists ::env(PIN)] ? $::env(PIN) : "SE"}]
read_db $database
set block [ord::get_db_block]

proc next_flop {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|HB)} $master] && [$iterm isInputSignal]} {
      return [next_flop [[$inst findITerm Y] getNet]]
    }
  }
  error "no scan flop after [$net getName]"
}

set flop [next_flop [[$block findBTerm "scan_in\[3\]"] getNet]]
for {set step 1} {$step < 100} {incr step} {
  set flop [next_flop [[$flop findITerm QN] getNet]]
}
[$flop findITerm $pin] disconnect
puts "$pin of [$flop getName] disconnected"
write_db $output
