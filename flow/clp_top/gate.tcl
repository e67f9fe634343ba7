source flow/lib/flow.tcl

# gates by stage: global-route overflow allowed and worst setup slack at SS in ps, with ideal
# clocks at placement and propagated ones after the tree
set gates {
  place {overflow 0 setup -47.0}
  cts {overflow 0 setup -47.0 hold 0.0 electrical 0}
}
set stage place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set propagated [expr {$stage ne "place"}]

# one corner a session: setup and the electrical limits are judged at SS, hold at each corner
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
read_db $::env(DB)
read_timing $corner
set_dont_use $dont_use
if {$propagated} {
  set ::clock_tree_built 1
}
read_constraints func
if {$propagated} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl

set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    incr cells
  }
}

# global route as in the routing stage
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
pin_access
source flow/clp_top/grt.tcl
file delete -force $out/gate_congestion.rpt
tee -quiet -variable grt_log [list global_route_top -congestion_iterations 15 -allow_congestion \
  -congestion_report_file $out/gate_congestion.rpt -verbose]
puts $grt_log

set overflow_total 0
set by_layer {}
foreach line [split $grt_log \n] {
  if {[regexp {^(M\d+)\s+(\d+)\s+(\d+)\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $line -> layer resource demand overflow]} {
    lappend by_layer $layer $overflow
    incr overflow_total $overflow
  }
}
if {![llength $by_layer]} {
  fail "gate: no overflow table in the global router's report"
}

# where the overflow lies: 100 um of x by band
set places {}
set congested 0
if {[file exists $out/gate_congestion.rpt]} {
  set row_bottom [expr {$core_margin + $south_band_height}]
  set row_top [expr {[microns [[$block getDieArea] yMax]] - $core_margin - $north_band_height}]
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} [exec cat $out/gate_congestion.rpt]] {
    set y [expr {($y0 + $y1) / 2.0}]
    set band [expr {$y < $row_bottom ? "south" : ($y > $row_top ? "north" : "row")}]
    dict incr places [format "%s %04d" $band [expr {int(($x0 + $x1) / 200.0) * 100}]]
    incr congested
  }
}

estimate_parasitics -global_routing
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $out/gate_setup.rpt
report_checks -path_delay max -group_path_count 40 -format end > $out/gate_setup_ends.rpt
if {$propagated} {
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/gate_hold_$corner.rpt
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# pictures: placement density in 4 um tiles, since single cells do not show at this scale, and
# the global router's congestion map
set ::env(QT_QPA_PLATFORM) offscreen
file delete -force $out/gate_layout.png $out/gate_congestion.png
set die [$block getDieArea]
set area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
gui::show [list apply {{area out} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_heatmap Placement GridX 4
  gui::set_heatmap Placement GridY 4
  gui::set_heatmap Placement rebuild
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -area $area -width 1800 $out/gate_layout.png
  gui::set_display_controls "Heat Maps/Placement Density" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -area $area -width 1800 $out/gate_congestion.png
}} $area $out] false
foreach picture {gate_layout gate_congestion} {
  if {![file exists $out/$picture.png]} {
    fail "gate: no picture $picture.png"
  }
}

set report_name [expr {$corner eq "SS" ? "gate.rpt" : "gate_$corner.rpt"}]
set report [open $out/$report_name w]
puts $report "stage $stage"
puts $report "corner $corner"
puts $report "clocks [expr {$propagated ? "propagated" : "ideal"}]"
puts $report "cells $cells"
foreach {layer overflow} $by_layer {
  puts $report "overflow_$layer $overflow"
}
puts $report "overflow $overflow_total"
puts $report "congested_places $congested"
foreach place [lsort [dict keys $places]] {
  puts $report "congested [lindex $place 0] x [scan [lindex $place 1] %d] [dict get $places $place]"
}
puts $report [format "setup_wns_ps %.1f" $setup]
puts $report [format "setup_tns_ps %.1f" $tns]
if {$propagated} {
  puts $report [format "hold_wns_ps %.1f" $hold]
}
puts $report "slew_and_capacitance_violations $electrical"

# the verdict
if {![dict exists $gates $stage]} {
  close $report
  fail "gate: no gate is set for stage $stage"
}
set gate [dict get $gates $stage]
set missed {}
if {$overflow_total > [dict get $gate overflow]} {
  lappend missed "global-route overflow $overflow_total"
}
if {$corner eq "SS" && $setup < [dict get $gate setup]} {
  lappend missed [format "setup %.1f ps below %.1f ps" $setup [dict get $gate setup]]
}
if {[dict exists $gate hold] && $hold < [dict get $gate hold]} {
  lappend missed [format "hold %.1f ps at %s" $hold $corner]
}
if {$corner eq "SS" && [dict exists $gate electrical] && $electrical > [dict get $gate electrical]} {
  lappend missed "$electrical slew and capacitance violations"
}
puts $report "gate [expr {[llength $missed] ? "missed" : "met"}]"
close $report
puts [exec cat $out/$report_name]
if {[llength $missed]} {
  puts "GATE MISSED $stage: [join $missed {, }]"
  exit 1
}
puts "GATE MET $stage"
