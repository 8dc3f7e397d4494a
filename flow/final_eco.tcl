source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set eco_setup_target 5
set eco_hold_target 3
set eco_setup_guard 15
set eco_hold_guard 40
set eco_rounds 8

# parasitics of the routed database at both corners
set_propagated_clock [all_clocks]
set eco_spef $::env(RESULTS_DIR)/6_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_spef
}

# functional mode as sign-off times it, with the scan controls held low
set flow_directory [pwd]
cd $::env(SOURCE_DIR)
read_sdc constraints/func.sdc
cd $flow_directory

proc flavour_master {master step} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return [[ord::get_db] findMaster $stem[lindex $order $index]]
}

# every swap is also written out, to be repeated in the final report's session
set swap_record [open $::env(RESULTS_DIR)/6_eco_swaps.tcl w]
proc swap_cell {pin master} {
  global swap_record
  set cell [get_cells -of_objects $pin]
  set library_cell [lindex [get_lib_cells */[$master getName]] 0]
  replace_cell $cell $library_cell
  puts $swap_record "replace_cell \[get_cells {[string map {\[ \\\[ \] \\\]} [get_full_name $cell]]}\] \[lindex \[get_lib_cells */[$master getName]\] 0\]"
}

proc pin_slack {pin kind} {
  set slack [get_property $pin slack_$kind]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e30
  }
  return $slack
}

# cells of the violating paths, each once, with the slack of the other kind at their output
proc path_cells {kind limit} {
  set cells {}
  set seen {}
  set ends [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 500 -endpoint_path_count 1 -slack_max $limit]
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      lappend cells [list $inst $pin]
    }
  }
  return [list [llength $ends] $cells]
}

# the three threshold flavours of a cell share one layout, so a swap moves no wire and needs no routing.
# setup paths get faster cells where the pin keeps hold margin, and hold paths slower ones where it keeps setup margin.
set eco_swaps 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set changed 0

  lassign [path_cells max $eco_setup_target] setup_ends candidates
  foreach candidate $candidates {
    lassign $candidate inst pin
    set master [flavour_master [$inst getMaster] 1]
    if {$master eq "" || [pin_slack $pin min] < $eco_setup_guard} continue
    swap_cell $pin $master
    incr changed
  }

  lassign [path_cells min $eco_hold_target] hold_ends candidates
  foreach candidate $candidates {
    lassign $candidate inst pin
    set master [flavour_master [$inst getMaster] -1]
    if {$master eq "" || [pin_slack $pin max] < $eco_hold_guard} continue
    swap_cell $pin $master
    incr changed
  }

  incr eco_swaps $changed
  utl::info FLW 960 "eco round $round: $setup_ends setup and $hold_ends hold endpoints under target, $changed cells swapped"
  if {$changed == 0} break
}

# slew over the limit: the driver of the net gets a faster flavour, which sharpens its edge, where its output keeps hold margin
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set drivers {}
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set drivers [get_full_name $driver] $driver
  }
}
set slew_swaps 0
dict for {name driver} $drivers {
  set inst [[sta::sta_to_db_pin $driver] getInst]
  set master [flavour_master [$inst getMaster] 1]
  if {$master eq "" || [pin_slack $driver min] < $eco_setup_guard} continue
  swap_cell $driver $master
  incr slew_swaps
}
incr eco_swaps $slew_swaps
utl::info FLW 962 "eco: [dict size $drivers] drivers of nets over the slew limit, $slew_swaps swapped"

close $swap_record
utl::info FLW 961 "eco swapped $eco_swaps cells"
report_checks -path_delay max -format end -group_path_count 3 -digits 1
report_checks -path_delay min -format end -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -violators
