source [file join [file dirname [info script]] views_readback.tcl]
source $::env(SCRIPTS_DIR)/util.tcl

read_view [file tail $::env(VIEWS_DATABASE)] {read_db $::env(VIEWS_DATABASE)}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die dx]
set die_height [$die dy]
proc microns {value} {
  global micron
  return [format %.3f [expr {$value / double($micron)}]]
}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set ports [$bterm getName] [$bterm getIoType]
  }
}

# design figures and the wrapper that the timing models are read with
file mkdir $readback
set logic 0
set physical_only [find_physical_only_masters]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $physical_only} {
    incr logic
  }
}
set stream [open $readback/design.txt w]
puts $stream "die_width [expr {$die_width / double($micron)}]"
puts $stream "die_height [expr {$die_height / double($micron)}]"
puts $stream "ports [dict size $ports]"
puts $stream "cells $logic"
close $stream

set directions {}
set indices {}
foreach name [lsort -dictionary [dict keys $ports]] {
  regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base index
  dict set directions $base [string tolower [dict get $ports $name]]
  if {$index ne ""} {
    dict lappend indices $base $index
  }
}
set stream [open $readback/martos_tlb_top.v w]
puts $stream "module martos_tlb_top ([join [dict keys $directions] {, }]);"
dict for {base direction} $directions {
  set range ""
  if {[dict exists $indices $base]} {
    set bits [dict get $indices $base]
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  puts $stream "  $direction $range$base;"
}
set connections {}
foreach base [dict keys $directions] {
  lappend connections ".$base\($base\)"
}
puts $stream "  martos_tlb u_block ([join $connections {, }]);"
puts $stream "endmodule"
close $stream

read_view martos_tlb.lef {read_lef -library $views/martos_tlb.lef}
set master [[ord::get_db] findMaster martos_tlb]
if {$master eq "NULL"} {
  fail "martos_tlb.lef holds no macro martos_tlb"
  finish
}

# outline
set width [$master getWidth]
set height [$master getHeight]
set outline "[microns $width] x [microns $height] um"
if {[$die xMin] == 0 && [$die yMin] == 0 && $width == $die_width && $height == $die_height} {
  pass "martos_tlb.lef outline $outline equals the die"
} else {
  fail "martos_tlb.lef outline $outline differs from the die ([microns $die_width] x [microns $die_height] um at [microns [$die xMin]] [microns [$die yMin]])"
}

# signal pins against the ports of the database
set edges {
  north {if_* ls0_* ls1_* cmd_* exc_*}
  south {fab_* apb_* sensor_alarm}
  west {clk rst_n scan_en test_mode scan_in*}
  east {pclk presetn scan_out*}
}
set pin_layers {north M5 south M5 west M4 east M4}
set missing {}
set extra {}
set misplaced {}
set counts {north 0 south 0 west 0 east 0}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  if {![dict exists $ports $name] || [dict get $ports $name] ne [$mterm getIoType]} {
    lappend extra $name
    continue
  }
  set expected ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  set placed 0
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      set found [expr {[$box yMax] == $height ? "north" : [$box yMin] == 0 ? "south" : [$box xMin] == 0 ? "west" : [$box xMax] == $width ? "east" : "inside"}]
      if {$expected ne "" && $found eq $expected && $layer eq [dict get $pin_layers $expected]} {
        set placed 1
      } else {
        lappend misplaced "$name ($found $layer, planned [expr {$expected eq "" ? "nowhere" : "$expected [dict get $pin_layers $expected]"}])"
      }
    }
  }
  if {$placed} {
    dict incr counts $expected
  } elseif {!$shapes} {
    lappend misplaced "$name (no shape)"
  }
}
foreach name [dict keys $ports] {
  if {[$master findMTerm $name] eq "NULL"} {
    lappend missing $name
  }
}
if {[llength $missing] || [llength $extra]} {
  fail "martos_tlb.lef pins differ from the [dict size $ports] ports: [llength $missing] missing ([lrange $missing 0 4]), [llength $extra] extra or of another direction ([lrange $extra 0 4])"
} else {
  pass "martos_tlb.lef has a pin of the same direction for each of the [dict size $ports] signal ports"
}
if {[llength $misplaced]} {
  fail "martos_tlb.lef has [llength $misplaced] pin shapes off their planned edge and layer: [lrange $misplaced 0 4]"
} else {
  pass "martos_tlb.lef pins lie on their planned edges: [dict get $counts north] north and [dict get $counts south] south on M5, [dict get $counts west] west and [dict get $counts east] east on M4"
}

# obstructions
set uncovered {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set covered 0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend uncovered $layer
  }
}
if {[llength $uncovered]} {
  fail "martos_tlb.lef obstructions leave part of the outline open on [join $uncovered {, }]"
} else {
  pass "martos_tlb.lef obstructions cover the whole outline on M1 to M7"
}

# supply pins
foreach supply {VDD VSS} {
  set mterm [$master findMTerm $supply]
  if {$mterm eq "NULL"} {
    fail "martos_tlb.lef has no $supply pin"
    continue
  }
  set layers {}
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr layers [[$box getTechLayer] getName]
      incr shapes
    }
  }
  set other [dict remove $layers M8 M9]
  if {[$mterm getSigType] in {POWER GROUND} && $shapes && ![dict size $other]} {
    pass "martos_tlb.lef $supply pin has $shapes shapes, all on M8 and M9 ([join [lsort [dict keys $layers]] {, }])"
  } else {
    fail "martos_tlb.lef $supply pin is [$mterm getSigType] with $shapes shapes on [join [lsort [dict keys $layers]] {, }]"
  }
}

finish
