# the worst setup and hold paths through the gates of the change, at one corner with sign-off's parasitics
source $::env(PLATFORM_TCL)
foreach library $::env(VIEWS_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ECO_DATABASE)
read_spef $::env(ECO_SPEF)
set flow_directory [pwd]
cd $::env(SOURCE_DIR)
read_sdc constraints/func.sdc
cd $flow_directory
set_propagated_clock [all_clocks]

set gates [get_cells eco_purge_*]
puts "corner $::env(VIEWS_CORNER): [llength $gates] gates of the change"
foreach kind {max min} {
  report_checks -path_delay $kind -through [get_pins -of_objects $gates -filter "direction == output"] \
    -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
