# the platform leaves M8 and M9 without resistance, which stops the drop analysis of the final report
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# repair on the routed database before the final database and its GDS are written. It needs extraction, which drops the
# router's patches from the database, so it runs in a session of its own and only its swaps are repeated here.
set swaps $::env(RESULTS_DIR)/6_eco_swaps.tcl
file delete $swaps
exec [info nameofexecutable] -exit -no_init -threads $::env(NUM_CORES) [file join [file dirname [info script]] final_eco.tcl] >@ stdout 2>@ stderr
if {![file exists $swaps]} {
  utl::error FLW 963 "the repair session wrote no $swaps"
}
set swap_file [open $swaps]
set swap_count [regexp -all {replace_cell} [read $swap_file]]
close $swap_file
source $swaps
utl::info FLW 964 "$swap_count swaps of the repair repeated"
