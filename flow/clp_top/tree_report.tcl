source flow/lib/flow.tcl
source flow/lib/port_skew.tcl
source flow/clp_top/clusters.tcl

# figures of a clock-tree database at one corner, on placement or global-route parasitics:
# DB, CORNER (slow, typical or fast), PARASITICS (placement or global) and, for a global route,
# GRT_SETUP, the layers and adjustments of the routing stage
read_db $::env(DB)
set corner $::env(CORNER)
set lib_corner [dict get {slow SS typical TT fast FF} $corner]
define_corners $corner
source $platform/liberty_suppressions.tcl
foreach lib [cell_libs $lib_corner $vts] {
  read_liberty -corner $corner $lib
}
foreach block $blocks {
  read_liberty -corner $corner build/flow/$block/${block}_$lib_corner.lib
}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set parasitics $::env(PARASITICS)
if {$parasitics eq "global"} {
  set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
  pin_access
  source $::env(GRT_SETUP)
  global_route_top -congestion_iterations 15 -allow_congestion -verbose
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set name [file rootname [file tail $::env(DB)]]_${corner}_$parasitics
set file [open $out/$name.rpt w]
report_checks -path_delay max -format full_clock_expanded -digits 1 > $out/${name}_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $out/${name}_paths.rpt

# timing in func with scan_en at 0, and hold again with scan_en free, as the hold sessions repair it
puts $file [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $file [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
puts $file "hold_endpoints [llength $ends]"
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports scan_en]
puts $file [format "hold_wns_scan_free_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
puts $file "hold_endpoints_scan_free [llength $ends]"

# hold endpoints by the clusters of their start and end; ports and partitions by name
proc endpoint_side {pin} {
  if {[$pin is_top_level_port]} {
    regsub {\[.*} [get_full_name $pin] {} port
    return port:$port
  }
  set inst [[lindex [sta::sta_to_db_pin $pin] 0] getInst]
  if {[[$inst getMaster] isBlock]} {
    return [$inst getName]
  }
  if {[dict exists $::host [$inst getName]]} {
    return host
  }
  set cluster [unit_cluster [$inst getName]]
  return [expr {$cluster eq "" ? "other" : $cluster}]
}
set host {}
foreach inst [host_port_registers] {
  dict set host [$inst getName] 1
}
set sides {}
foreach end $ends {
  set to [get_property $end endpoint]
  set key "[endpoint_side [get_property $end startpoint]] [endpoint_side $to] [get_property $to lib_pin_name]"
  dict lappend sides $key [get_property $end slack]
}
set rows {}
dict for {key slacks} $sides {
  lappend rows [list $key [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
foreach row [lsort -integer -decreasing -index 1 $rows] {
  puts $file [format "hold_from_to %s endpoints %d worst_ps %.1f" {*}$row]
}
set_case_analysis 0 [get_ports scan_en]

# electrical limits and the clock pins' slew
puts $file "slew_violations [sta::max_slew_violation_count]"
puts $file "capacitance_violations [sta::max_capacitance_violation_count]"
set worst 0.0
set over 0
set worst_pin ""
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > 60.0} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $file [format "clock_pin_slew_ps %.1f at %s, %d pins over 60 ps" $worst $worst_pin $over]

# port skew as the stages report it
dict for {clock offsets} [port_skew_report $name [port_register_pins]] {
  set worst 0.0
  dict for {pin offset} $offsets {
    if {$pin ne "mean" && abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  puts $file [format "port_skew_%s_ps %.1f of %.2f" $clock $worst [port_skew_limit $clock]]
}
close $file
puts [exec cat $out/$name.rpt]
