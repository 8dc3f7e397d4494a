source [file join [file dirname [info script]] views_readback.tcl]

foreach library $::env(VIEWS_LIB_FILES) {
  read_liberty $library
}
read_view martos_tlb.v {
  read_verilog $views/martos_tlb.v
  link_design martos_tlb
}

set design {}
if {[file exists $readback/design.txt]} {
  set stream [open $readback/design.txt]
  set design [read $stream]
  close $stream
}
if {![dict exists $design cells]} {
  fail "martos_tlb.v cannot be compared: the design figures of the database are missing"
  finish
}

# every instance must be a library cell, since link_design turns an unknown module into an empty box
set cells [get_cells *]
set unbound {}
foreach cell $cells {
  if {[$cell liberty_cell] eq "NULL"} {
    lappend unbound "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
set macros [llength [get_cells -quiet -filter "ref_name =~ fakeram* || ref_name == thermal_droop_sensor" *]]
set ports [llength [get_ports *]]
if {[llength $unbound]} {
  fail "martos_tlb.v has [llength $unbound] instances without a library cell: [lrange $unbound 0 4]"
} elseif {[llength $cells] != [dict get $design cells] || $ports != [dict get $design ports]} {
  fail "martos_tlb.v links with [llength $cells] instances and $ports ports, where the database has [dict get $design cells] cells without fill, tap and decap and [dict get $design ports] signal ports"
} else {
  pass "martos_tlb.v links with [llength $::env(VIEWS_LIB_FILES)] SS libraries: [llength $cells] instances ($macros macros) and $ports ports, as in the database"
}

# the scan constraints are read on the netlist, since the functional ones are read with each flat corner
read_view martos_tlb_shift.sdc {read_sdc $views/martos_tlb_shift.sdc}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks eq {clk pclk}} {
  pass "martos_tlb_shift.sdc reads on the netlist with clocks [join $clocks { and }]"
} else {
  fail "martos_tlb_shift.sdc defines clocks '$clocks', not clk and pclk"
}

finish
