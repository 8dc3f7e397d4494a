set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)
if {![file exists $::env(VIEWS_DATABASE)]} {
  utl::error FLW 995 "missing $::env(VIEWS_DATABASE)"
}

source $::env(PLATFORM_TCL)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEWS_DATABASE)

set ::clock_tree_built 1
cd $::env(SOURCE_DIR)
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $views/martos_tlb_$mode.sdc
