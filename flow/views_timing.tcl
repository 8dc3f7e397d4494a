set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
foreach file [list $::env(VIEWS_DATABASE) $views/martos_tlb_$corner.spef] {
  if {![file exists $file]} {
    utl::error FLW 994 "missing $file"
  }
}

source $::env(PLATFORM_TCL)
foreach library $::env(VIEWS_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEWS_DATABASE)
read_spef $views/martos_tlb_$corner.spef

# write_timing_model counts the clock port's driving cell into every arc, so inputs are left undriven here.
# It also sets the output load aside to measure clock to output, but keeps the parasitics that were reduced with that load, and the table then adds the load again (10 ps at SS). Outputs are left unloaded too.
proc set_driving_cell {args} {}
proc set_load {args} {}

set ::clock_tree_built 1
cd $::env(SOURCE_DIR)
read_sdc constraints/func.sdc

write_timing_model -library_name martos_tlb_$corner -cell_name martos_tlb $views/martos_tlb_$corner.lib
