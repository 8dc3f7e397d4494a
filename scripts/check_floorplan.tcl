set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}]
set config [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : ""}]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "pass $message"
}

foreach file [list $database $config] {
  if {$file eq "" || ![file exists $file]} {
    puts "FAIL missing input '$file'"
    exit 1
  }
}

# flow settings, with a grade's file read after the one it includes
proc read_settings {path} {
  global settings
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$} $line -> included]} {
      read_settings [file join [file dirname $path] $included]
    } elseif {[regexp {^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $stream
}

set settings {}
read_settings $config

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    fail "setting $name is not given"
    return ""
  }
  return [dict get $settings $name]
}

if {[setting MAX_ROUTING_LAYER] eq "M7"} {
  pass "signals route up to M7"
} else {
  fail "MAX_ROUTING_LAYER is '[setting MAX_ROUTING_LAYER]', not M7"
}
if {[setting MIN_ROUTING_LAYER] in {M1 M2}} {
  pass "signals route from [setting MIN_ROUTING_LAYER]"
} else {
  fail "MIN_ROUTING_LAYER is '[setting MIN_ROUTING_LAYER]'"
}
set die_setting [setting DIE_AREA]
set core_setting [setting CORE_AREA]
if {[llength $die_setting] == 4 && [llength $core_setting] == 4} {
  pass "outline fixed at die {$die_setting} and core {$core_setting}"
} else {
  fail "DIE_AREA '$die_setting' and CORE_AREA '$core_setting' do not fix the outline"
}

read_db $database
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $micron}]
set core_bottom [expr {[$core yMin] / $micron}]
set core_right [expr {[$core xMax] / $micron}]
set core_top [expr {[$core yMax] / $micron}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set centre [expr {($core_left + $core_right) / 2}]

proc box_um {inst} {
  global micron
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}

# utilization counts cells, taps and macros over the core. The outline was sized at 52% and then fixed, so repair buffers, the clock tree and the spare cells add a few points.
set area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    incr unplaced
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
}
set utilization [expr {100 * $area / ($core_width * $core_height)}]
if {$unplaced} {
  fail "$unplaced instances are not placed"
}
if {abs($utilization - 52) <= 6} {
  pass [format "utilization %.1f%% (52%% within 6 points)" $utilization]
} else {
  fail [format "utilization %.1f%% is not within 6 points of 52%%" $utilization]
}
set die [$block getDieArea]
set die_area [expr {[$die dx] * [$die dy] / $micron / $micron}]
if {$die_area <= 24810} {
  pass [format "die area %.1f um2 (at most 24,810)" $die_area]
} else {
  fail [format "die area %.1f um2 is over the 24,810 um2 outline" $die_area]
}
set aspect [expr {$core_width / $core_height}]
if {$aspect >= 3.8 && $aspect <= 4.2} {
  pass [format "core %.1f by %.1f um, aspect %.2f" $core_width $core_height $aspect]
} else {
  fail [format "core aspect %.2f is not within 0.2 of 4" $aspect]
}

# macros by master
set ways {}
set sensor ""
set small_sram ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_128x64 { lappend ways $inst }
    fakeram_32x46 { set small_sram $inst }
    thermal_droop_sensor { set sensor $inst }
  }
}
if {$sensor eq "" || $small_sram eq "" || [llength $ways] != 16} {
  fail "expected 16 fakeram7_128x64, one fakeram_32x46 and one sensor, found [llength $ways], [llength $small_sram] and [llength $sensor]"
  puts "floorplan check: $failures failures"
  exit 1
}

# sensor at mid south edge, with a 3 um keep-out
lassign [box_um $sensor] sensor_left sensor_bottom sensor_right sensor_top
if {abs(($sensor_left + $sensor_right) / 2 - $centre) <= 1.0 && $sensor_bottom - $core_bottom <= 0.1} {
  pass "sensor at the middle of the south edge"
} else {
  fail [format "sensor at %.2f %.2f is not at the middle of the south edge" $sensor_left $sensor_bottom]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} continue
  lassign [box_um $inst] left bottom right top
  if {$left < $sensor_right + 3.0 && $right > $sensor_left - 3.0 && $bottom < $sensor_top + 3.0 && $top > $sensor_bottom - 3.0} {
    lappend intruders [$inst getName]
  }
}
if {[llength $intruders]} {
  fail "[llength $intruders] cells inside the sensor keep-out, such as [lindex $intruders 0]"
} else {
  pass "no cell within 3 um of the sensor"
}
lassign [box_um $small_sram] small_left small_bottom small_right small_top
if {$small_bottom >= $sensor_top + 3.0 - 1e-3 && $small_bottom <= $sensor_top + 6.0 && $small_left < $sensor_right && $small_right > $sensor_left} {
  pass "32x46 SRAM just north of the sensor keep-out"
} else {
  fail "32x46 SRAM is not just north of the sensor keep-out"
}

# each bank is two rows of four ways, the lower flush with the south edge and the upper 2.16 um above it, west and east of the sensor. In each row the ways pair off as MY then R0 (pins facing) across a channel of about 8 um, and the pairs stand back to back.
set before $failures
set rows {}
foreach inst $ways {
  set name [$inst getName]
  if {![regexp {bank[^0-9.]*([01])\D} $name -> bank]} {
    fail "no bank in the name $name"
    continue
  }
  lassign [box_um $inst] left bottom
  dict lappend rows $bank,[expr {round(($bottom - $core_bottom) / 23.76)}] [list $left $inst]
}
foreach bank {0 1} {
  foreach level {0 1} {
    if {![dict exists $rows $bank,$level] || [llength [dict get $rows $bank,$level]] != 4} {
      fail "bank $bank row $level does not hold four ways"
      continue
    }
    set row [lmap item [lsort -real -index 0 [dict get $rows $bank,$level]] {lindex $item 1}]
    set orientations [lmap inst $row {$inst getOrient}]
    if {$orientations ne {MY R0 MY R0}} {
      fail "bank $bank row $level is turned $orientations, not MY R0 MY R0"
    }
    set edges [lmap inst $row {box_um $inst}]
    foreach {first second} {0 1 2 3} {
      set channel [expr {[lindex $edges $second 0] - [lindex $edges $first 2]}]
      if {abs($channel - 8.0) > 0.5} {
        fail [format "bank %d row %d channel between columns %d and %d is %.2f um" $bank $level $first $second $channel]
      }
    }
    set back [expr {[lindex $edges 2 0] - [lindex $edges 1 2]}]
    if {abs($back) > 0.5} {
      fail [format "bank %d row %d pairs stand %.2f um apart" $bank $level $back]
    }
    set expected_bottom [expr {$core_bottom + 23.76 * $level}]
    foreach edge $edges {
      if {abs([lindex $edge 1] - $expected_bottom) > 0.1} {
        fail "bank $bank row $level is not stacked from the south edge"
        break
      }
    }
    set side [expr {$bank == 0 ? [lindex $edges end 2] <= $sensor_left - 3.0 : [lindex $edges 0 0] >= $sensor_right + 3.0}]
    if {!$side} {
      fail "bank $bank is on the wrong side of the sensor"
    }
  }
}
if {$failures == $before} {
  pass "both banks in MY R0 MY R0 rows with 8 um channels, west and east of the sensor"
}

# pin sides by interface
set die [$block getDieArea]
set die_width [expr {[$die dx] / $micron}]
set sides {
  north {if_* ls0_* ls1_* cmd_* exc_*}
  south {fab_* apb_* sensor_alarm}
  west {clk rst_n scan_en test_mode scan_in*}
  east {pclk presetn scan_out*}
}
set spans {
  if_* {0.0 0.5}
  ls0_* {0.4 0.6}
  ls1_* {0.4 0.6}
  cmd_* {0.5 1.0}
  exc_* {0.5 1.0}
  fab_* {0.2 0.8}
  apb_* {0.2 0.8}
  sensor_alarm {0.2 0.8}
}
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
        set span $pattern
      }
    }
  }
  if {$expected eq ""} {
    fail "port $name belongs to no interface"
    incr misplaced
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    incr misplaced
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  set side [expr {$y >= [$die yMax] / $micron - 0.5 ? "north" : $y <= [$die yMin] / $micron + 0.5 ? "south" : $x <= [$die xMin] / $micron + 0.5 ? "west" : $x >= [$die xMax] / $micron - 0.5 ? "east" : "inside"}]
  if {$side ne $expected} {
    fail "port $name is on the $side side, not $expected"
    incr misplaced
  } elseif {[dict exists $spans $span]} {
    lassign [dict get $spans $span] from to
    if {$x < $from * $die_width || $x > $to * $die_width} {
      fail [format "port %s at %.1f um is outside %.0f%% to %.0f%% of the %s edge" $name $x [expr {100 * $from}] [expr {100 * $to}] $side]
      incr misplaced
    }
  }
  if {$layer ni {M2 M3 M4 M5 M6 M7}} {
    fail "port $name is on $layer"
    incr misplaced
  }
  incr checked
}
if {!$misplaced} {
  pass "$checked ports on their interface's side"
}

# every signal pin exactly where the block's committed pin map puts it, on the same layer and with the same shape
proc read_pin_map {path} {
  set map {}
  set stream [open $path]
  set in_pins 0
  set name ""
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    if {!$in_pins} {
      set in_pins [regexp {^PINS \d+ ;$} $line]
      continue
    }
    if {$line eq "END PINS"} {
      close $stream
      return $map
    }
    if {[regexp {^\s+- (\S+) \+ NET \S+ \+ (?:SPECIAL \+ )?DIRECTION \S+ \+ USE (\S+)$} $line -> pin use]} {
      set name [expr {$use eq "SIGNAL" ? $pin : ""}]
    } elseif {[regexp {^\s+\+ PORT$} $line]} {
    } elseif {[regexp {^\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$} $line -> layer x1 y1 x2 y2]} {
      if {$name ne ""} {
        dict set map $name shape [list $layer $x1 $y1 $x2 $y2]
      }
    } elseif {[regexp {^\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$} $line -> x y]} {
      if {$name ne ""} {
        dict set map $name at [list $x $y]
      }
    } else {
      close $stream
      error "line $number of $path is not read: $line"
    }
  }
  close $stream
  error "$path has no complete PINS section"
}
set pin_map [file join [file dirname [file dirname [file normalize [info script]]]] signoff martos_tlb_933_pins.def]
if {![file readable $pin_map]} {
  fail "pin map $pin_map is missing"
} elseif {[catch {read_pin_map $pin_map} map]} {
  fail "pin map: $map"
} else {
  set moved {}
  set farthest 0.0
  set compared 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $map $name shape] || ![dict exists $map $name at]} {
      lappend moved "$name (not in the map)"
      continue
    }
    lassign [dict get $map $name shape] layer x1 y1 x2 y2
    lassign [dict get $map $name at] x y
    set pins [$bterm getBPins]
    set boxes [expr {[llength $pins] == 1 ? [[lindex $pins 0] getBoxes] : {}}]
    if {[llength $boxes] != 1} {
      lappend moved "$name ([llength $pins] pins, [llength $boxes] shapes)"
      continue
    }
    set box [lindex $boxes 0]
    set got [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set want [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    incr compared
    if {$got ne $want} {
      set distance [expr {(abs([lindex $got 1] - [lindex $want 1]) + abs([lindex $got 2] - [lindex $want 2])) / $micron}]
      set farthest [expr {max($farthest, $distance)}]
      lappend moved [format "%s (%.3f um, %s)" $name $distance [lindex $got 0]]
    }
  }
  set extra [expr {[dict size $map] - $compared}]
  if {[llength $moved]} {
    fail [format "%d ports differ from the pin map, up to %.3f um: %s" [llength $moved] $farthest [join [lrange $moved 0 4] ", "]]
  } elseif {$extra > 0} {
    fail "the pin map has $extra signal pins that the design does not"
  } else {
    pass "$compared ports where the pin map puts them"
  }
}

# no signal above M7, and M8 and M9 carry only supplies
set high 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step ni [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} continue
    if {[[$decoder getLayer] getName] in {M8 M9}} {
      incr high
      break
    }
  }
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set supply_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
}
if {$high} {
  fail "$high signal nets use M8 or M9"
} elseif {![dict exists $supply_layers M8] || ![dict exists $supply_layers M9]} {
  fail "the supply mesh has no M8 or M9 straps"
} else {
  pass "M8 and M9 carry only the supply mesh"
}

# scan chains
proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# the AND2 at each scan_out passes the chain on A while test_mode, on B, is high
proc is_scan_out_gate {iterm} {
  set inst [$iterm getInst]
  if {![string match AND2x* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} {
    return 0
  }
  set net [[$inst findITerm B] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {"test_mode" in [lmap bterm [$net getBTerms] {$bterm getName}]} {
      return 1
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# the scan inputs, and the scan_out ports, reached from a net through buffers
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {$current eq "NULL"} continue
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[is_repeater $inst] || [is_scan_out_gate $iterm]} {
        lappend pending [output_of $inst]
      }
    }
  }
  return $found
}

proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# clocks of the flops that reach a net within six gates
proc data_clocks {net} {
  set clocks {}
  set pending [list $net 0]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current depth]
    if {$current eq "NULL" || $depth > 6 || [dict exists $seen $current]} continue
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[is_flop $driver]} {
        dict set clocks [clock_source [[$driver findITerm CLK] getNet]] 1
      } elseif {[[$driver getMaster] getType] eq "BLOCK"} {
        set clock_pin [$driver findITerm clk]
        if {$clock_pin ne "NULL"} {
          dict set clocks [clock_source [$clock_pin getNet]] 1
        }
      } else {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend pending [$input getNet] [expr {$depth + 1}]
          }
        }
      }
    }
  }
  return [dict keys $clocks]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set chain_clocks {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 pclk}
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  set ended ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}] with [llength $loads] scan loads"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      set ended [$load getName]
      break
    }
    set inst [$load getInst]
    set name [$inst getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      fail "chain $chain passes $name twice or leaves the scan flops"
      break
    }
    dict set scan_flops $name 1
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock ne [dict get $chain_clocks $chain]} {
      fail "chain $chain holds $name on clock '$clock'"
    }
    set last $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$ended eq ""} continue
  if {$ended ne "scan_out\[$chain\]"} {
    fail "chain $chain ends at $ended"
  }
  if {$last ne ""} {
    foreach clock [data_clocks [[$last findITerm D] getNet]] {
      if {$clock ne [dict get $chain_clocks $chain]} {
        fail "chain $chain ends on [$last getName], which samples $clock, the first stage of a synchronizer"
        break
      }
    }
  }
  puts [format "     chain %d on %s: %d flops" $chain [dict get $chain_clocks $chain] $length]
  incr stitched
}
# spare flops of an engineering change (doc/floorplan.rst, Spare cells) stay off the chains: each input on a tie-low
# net and QN open
proc tied_low {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc open_output {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}]
}

set spares 0
set left_out 0
foreach {name on} $scan_flops {
  if {$on} continue
  if {![regexp {^spare_\d+_} $name]} {
    incr left_out
    continue
  }
  set inst [$block findInst $name]
  set tied 1
  foreach pin {D SI SE CLK} {
    if {![tied_low [$inst findITerm $pin]]} {
      fail "spare flop $name has $pin on no tie-low net"
      set tied 0
    }
  }
  if {![open_output [$inst findITerm QN]]} {
    fail "spare flop $name drives [[[$inst findITerm QN] getNet] getName], which a spare must leave open"
    set tied 0
  }
  if {$tied} {
    incr spares
  } else {
    incr left_out
  }
}
if {$spares} {
  puts "     $spares spare scan flops, each input tied low and QN open, on no chain"
}
if {$left_out} {
  fail "$left_out scan flops are on no chain"
}
if {$stitched == 8 && !$left_out} {
  pass "eight chains, seven on clk and one on pclk, hold every scan flop[expr {$spares ? " but the $spares spares" : ""}]"
}

puts "floorplan check: $failures failures"
exit [expr {$failures ? 1 : 0}]
