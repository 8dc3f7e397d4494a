# worst slack by interface and at the sensor, in the setting of a sign-off timing run; STA_HEAD holds its library, parasitics and constraint lines
namespace eval ::so {}
source $::env(STA_HEAD)
foreach lib $::so::libs { read_liberty $lib }
read_db $::env(STA_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set ::clock_tree_built 1
# the constraints source their neighbours by paths from the project's root
cd [file dirname [file dirname [file normalize [info script]]]]
foreach f $::so::sdc { read_sdc $f }
proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind {*}$args -group_path_count 1]
  if {[llength $paths] == 0} { return "none" }
  set slack 1e30
  foreach path $paths { set slack [expr {min($slack, [get_property $path slack])}] }
  return [format %.1f $slack]
}
foreach {group patterns} {translation {if_* ls0_* ls1_*} instruction {cmd_* exc_*} fabric {fab_*} apb {apb_* sensor_alarm}} {
  set ins [get_ports -quiet $patterns -filter "direction == input"]
  set outs [get_ports -quiet $patterns -filter "direction == output"]
  foreach kind {max min} {
    set a [expr {[llength $ins] ? [worst $kind -from $ins] : "none"}]
    set b [expr {[llength $outs] ? [worst $kind -to $outs] : "none"}]
    puts "PORT $group $kind in $a out $b"
  }
}
set sensor_in [get_pins -quiet {u_sensor/start u_sensor/trim*}]
puts "SENSOR setup [worst max -to $sensor_in] hold [worst min -to $sensor_in]"
set codes [get_pins -quiet {u_sensor/temp_code* u_sensor/droop_code*}]
puts "SENSOR codes_setup [worst max -through $codes]"
