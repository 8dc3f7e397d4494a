set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($micron)}]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# an M9 pair is centred on the sensor, between the VDD and VSS pads beside it, so the M9 offset is taken from where the sensor was placed.
set sensor_centre {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "thermal_droop_sensor"} {
    set box [$inst getBBox]
    set sensor_centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  }
}
if {$sensor_centre eq ""} {
  utl::error FLW 930 "no thermal_droop_sensor to centre the M9 straps on"
}
set m9_width 2.0
set m9_spacing 1.0
set m9_pitch 6.0
set m9_offset [expr {fmod($sensor_centre - $core_left - $m9_width - $m9_spacing / 2 + 10 * $m9_pitch, $m9_pitch)}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
# M8 and M9 carry no signals, so they are filled to a third per rail at the widest strap the deck allows (2 um), with the 1 um spacing that wide metal needs.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset [format %.3f $m9_offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# stock via arrays between M6 and M7, and between M8 and M9, break the deck's cut spacing, so their cut pitch is widened.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the SRAM grid joins the M4 pins with M5 straps over each macro. The core grid's M6 to M9 pass over the macros.
define_pdn_grid -name sram -macro -cells fakeram7_128x64 -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# the 32x46 is too narrow for more than a strap or two of the core's M6 and M7, so it gets M5 at twice the density and its own M6.
define_pdn_grid -name sram32 -macro -cells fakeram_32x46 -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram32 -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid sram32 -layer M6 -width 0.288 -spacing 0.096 -pitch 1.6 -offset 0.3
add_pdn_connect -grid sram32 -layers {M4 M5}
add_pdn_connect -grid sram32 -layers {M5 M6}
add_pdn_connect -grid sram32 -layers {M6 M7} -cut_pitch 0.078

# the sensor grid joins its M5 pins with M6 and M7 straps and lands on the core's M8. An M8 of its own would cut the core's M8 around the halo, and the sensor's current would then reach the mesh only through M9.
define_pdn_grid -name sensor -macro -cells thermal_droop_sensor -voltage_domains CORE -halo {3.0 3.0 3.0 3.0}
add_pdn_stripe -grid sensor -layer M6 -width 0.288 -spacing 0.096 -pitch 1.6 -offset 0.3
add_pdn_stripe -grid sensor -layer M7 -width 0.544 -spacing 0.48 -pitch 2.4 -offset 0.5
add_pdn_connect -grid sensor -layers {M5 M6}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sensor -layers {M7 M8}
