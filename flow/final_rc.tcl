# the platform leaves M8 and M9 without resistance, which stops the drop analysis of the final report
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# repair on the routed database before the final database and its GDS are written
source [file join [file dirname [info script]] final_eco.tcl]
