source [file join [file dirname [info script]] views_readback.tcl]
set corner $::env(VIEWS_CORNER)

source $::env(PLATFORM_TCL)
foreach library $::env(VIEWS_LIB_FILES) {
  read_liberty $library
}
read_view [file tail $::env(VIEWS_DATABASE)] {read_db $::env(VIEWS_DATABASE)}
read_view martos_tlb_$corner.spef {read_spef $views/martos_tlb_$corner.spef}

# the models were written with undriven inputs and without derates, and the flat design is timed the same way
proc set_driving_cell {args} {}
read_view martos_tlb_func.sdc {read_sdc $views/martos_tlb_func.sdc}
unset_timing_derate

# ports with a timed path, which must be the ports with arcs in the model
set inputs {}
set outputs {}
foreach port [get_ports -filter "direction == input"] {
  if {[llength [find_timing_paths -from $port -path_delay min_max]]} {
    lappend inputs [get_full_name $port]
  }
}
foreach port [get_ports -filter "direction == output"] {
  if {[llength [find_timing_paths -to $port -path_delay max]]} {
    lappend outputs [get_full_name $port]
  }
}

# arcs in ps, formed as write_timing_model forms them. An input keeps its largest setup margin (data delay less capture latency plus setup time) and hold margin (latency less data delay plus hold time) over the registers that it reaches. An output's arc is its latest arrival after the launching edge, taken at the SDC load and unloaded.
set compared_inputs {if_req_ea[31] ls1_req_valid cmd_data[0] fab_addr[31] apb_pwdata[0]}
set compared_outputs {if_rsp_rpn[23] ls0_req_ready cmd_rsp_data[31] fab_sync_ack apb_prdata[31]}
set arcs {}
proc keep_largest {key value} {
  global arcs
  if {![dict exists $arcs $key] || $value > [dict get $arcs $key]} {
    dict set arcs $key $value
  }
}

foreach name $compared_inputs {
  foreach clock {clk pclk} {
    foreach edge {rise fall} {
      foreach {check side} {setup max hold min} {
        foreach end [find_timing_paths -${edge}_from [get_ports $name] -to [get_clocks $clock] -path_delay $side -group_path_count 10000 -endpoint_path_count 1] {
          if {![$end is_check]} {
            continue
          }
          set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
          set latency [$end target_clk_delay]
          set margin [expr {$side eq "max" ? $data - $latency + [$end margin] : $latency - $data + [$end margin]}]
          keep_largest [list $name $check - $clock $edge] [expr {1e12 * $margin}]
        }
      }
    }
  }
}

# OpenSTA keeps the parasitics that it reduced with the port loads, so the SPEF is read again once the loads are removed
set loads {}
foreach name $compared_outputs {
  dict set loads $name [format %.2f [expr {1e15 * [sta::port_ext_pin_cap [get_ports $name] max]}]]
}
foreach state {loaded unloaded} {
  if {$state eq "unloaded"} {
    foreach name $compared_outputs {
      set_load -pin_load 0 [get_ports $name]
      dict set loads $name 0.00
    }
    read_spef $views/martos_tlb_$corner.spef
  }
  foreach name $compared_outputs {
    foreach clock {clk pclk} {
      foreach edge {rise fall} {
        foreach end [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $name] -path_delay max -group_path_count 10] {
          keep_largest [list $name output [dict get $loads $name] $clock $edge] [expr {1e12 * [$end data_arrival_time]}]
        }
      }
    }
  }
}

file mkdir $readback
set stream [open $readback/flat_$corner.tcl w]
puts $stream [list set inputs $inputs]
puts $stream [list set outputs $outputs]
puts $stream [list set arcs $arcs]
close $stream
pass "flat martos_tlb at $corner with martos_tlb_$corner.spef and martos_tlb_func.sdc: [llength $inputs] inputs and [llength $outputs] outputs have timed paths, [dict size $arcs] arcs measured"

finish
