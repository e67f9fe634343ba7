source flow/lib/flow.tcl

# hold repair with one corner loaded. with both loaded, clk_dram took the slow corner's latency up
# to the divider at the fast corner too, 240 ps late, so paths from clk_core into clk_dram were
# repaired against misses that no single corner has, and paths back went unseen
read_db $::env(HOLD_IN)
set corner $::env(HOLD_CORNER)
set lib_corner [dict get {slow SS fast FF} $corner]
define_corners $corner
source $platform/liberty_suppressions.tcl
foreach lib [cell_libs $lib_corner $vts] {
  read_liberty -corner $corner $lib
}
foreach macro $macros {
  read_liberty -corner $corner $lib_dir/$macro.lib
}
foreach block $blocks {
  read_liberty -corner $corner build/flow/$block/${block}_$lib_corner.lib
}
set_dont_use $dont_use
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# hold with scan_en free, so that the shift paths get theirs
report_worst_slack -min
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports scan_en]
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 8 -verbose} message]} {
  puts "hold: repair stopped at $corner: $message"
}
set_case_analysis 0 [get_ports scan_en]

# the slow corner's session also takes back what the buffers cost setup
if {$corner eq "slow"} {
  if {[catch {repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose} message]} {
    puts "hold: setup repair stopped: $message"
  }
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded > $out/$::env(HOLD_STAGE)_hold_$corner.rpt
if {$corner eq "slow"} {
  report_tns
  report_wns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded > $out/$::env(HOLD_STAGE)_setup.rpt
}
write_db $::env(HOLD_OUT)
if {[info exists ::env(HOLD_REPORT)]} {
  report_stage $::env(HOLD_REPORT)
}
