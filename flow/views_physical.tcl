set database $::env(VIEWS_DATABASE)
set views $::env(VIEWS_DIR)
if {![file exists $database]} {
  utl::error FLW 990 "missing $database"
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $database
set block [ord::get_db_block]

# abstract
write_abstract_lef -bloat_occupied_layers $views/martos_tlb.lef

# fill, tap and decap cells carry no logic, so they are left out of the netlist that is simulated and timed
write_verilog -remove_cells [find_physical_only_masters] $views/martos_tlb.v

# parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set corners {ss tt ff}
foreach corner $corners {
  file delete $views/martos_tlb_$corner.spef
}
if {$routed} {
  cd $views
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)

  # the platform's extraction rules hold a single RC set, so every corner gets the same parasitics
  foreach corner $corners {
    write_spef $views/martos_tlb_$corner.spef
  }

  # extraction leaves a capacitance summary in the working directory
  file delete martos_tlb.totCap
} elseif {$::env(VIEWS_PARASITICS) eq "estimate"} {
  utl::warn FLW 991 "$database has no detailed routing, so its parasitics are estimated from the global route"
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing -spef_file $views/martos_tlb_ss.spef
  foreach corner {tt ff} {
    file copy -force $views/martos_tlb_ss.spef $views/martos_tlb_$corner.spef
  }
} else {
  utl::error FLW 992 "$database has no detailed routing to extract"
}

# write_spef only reports an info message when there is nothing to write
foreach corner $corners {
  if {![file exists $views/martos_tlb_$corner.spef]} {
    utl::error FLW 993 "no parasitics written to $views/martos_tlb_$corner.spef"
  }
}
