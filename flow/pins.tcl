# Every signal port is placed where the block's committed pin map puts it (signoff/martos_tlb_933_pins.def, written by
# make pin-def from release 1.1's final database), so that each run keeps the interface that chip integration placed against.
# The map's spans are those of doc/floorplan.rst: core ports on the north edge, fabric, APB and sensor ports on the south
# edge, the clk and pclk groups on the west and east edges. The pins are fixed, so the flow's place_pins has none left to move,
# and the floorplan check compares every pin of a database with the map.
set pin_map [file normalize [file join [file dirname [info script]] .. signoff martos_tlb_933_pins.def]]
if {![file readable $pin_map]} {
  utl::error FLW 941 "pin map $pin_map is missing"
}
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

set stream [open $pin_map]
set text [read $stream]
close $stream
if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> map_x map_y]} {
  utl::error FLW 942 "pin map $pin_map has no die area"
}
set die [$block getDieArea]
if {$map_x != [$die xMax] || $map_y != [$die yMax] || [$die xMin] != 0 || [$die yMin] != 0} {
  utl::error FLW 943 "pin map die ($map_x $map_y) differs from the floorplan's ([$die xMax] [$die yMax])"
}
if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> pins_section]} {
  utl::error FLW 944 "pin map $pin_map has no PINS section"
}

# one entry per signal pin: name, layer, rectangle about the origin, location and orientation
set entry_pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+) ;}
set placed {}
foreach {all name layer x1 y1 x2 y2 x y orient} [regexp -all -inline -- $entry_pattern $pins_section] {
  if {$orient ne "N"} {
    utl::error FLW 945 "pin $name has orientation $orient in the map; only N is read"
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 946 "pin map names $name, which the design does not have"
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x + ($x1 + $x2) / 2.0) / $micron}] [expr {($y + ($y1 + $y2) / 2.0) / $micron}]] \
    -pin_size [list [expr {($x2 - $x1) / $micron}] [expr {($y2 - $y1) / $micron}]]
  dict set placed $name 1
}

# the map must cover every signal port, and every entry of its PINS section must have been read
set signal_entries [regexp -all {\+ USE SIGNAL} $pins_section]
if {[dict size $placed] != $signal_entries} {
  utl::error FLW 947 "read [dict size $placed] of the map's $signal_entries signal pins"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $placed [$bterm getName]]} {
    utl::error FLW 948 "port [$bterm getName] is not in the pin map"
  }
}
utl::info FLW 949 "placed [dict size $placed] signal pins from the pin map"
