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
# the delay cells are usable for hold alone: free during repair_design and setup repair, they were
# taken as wire repeaters, and the third attempt's routed top had 42 of them so (wire17263, an
# HB1xp67 driving 25 fF with 354 ps of slew, on its worst setup path at -208 ps)
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# hold with scan_en free, so that the shift paths get theirs
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports scan_en]
}

# the repair works on placement estimates: on the global route's parasitics it routes every net
# that it touches again, and the fast session had not passed 1,740 iterations after 10 minutes
proc repair_hold {corner} {
  report_worst_slack -min
  global hold_cells
  free_scan_enable
  unset_dont_use $hold_cells
  if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 8 -verbose} message]} {
    puts "hold: repair stopped at $corner: $message"
  }
  set_dont_use $hold_cells
  set_case_analysis 0 [get_ports scan_en]
}
repair_hold $corner

# the slow corner's session also takes back what the buffers cost setup, and then repairs hold
# again: in the other order, setup repair moved hr_ready's paths back below hold. it removes no
# buffer, so that the hold buffers just inserted stay
if {$corner eq "slow"} {
  if {[catch {repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_gate_cloning -skip_buffer_removal -verbose} message]} {
    puts "hold: setup repair stopped: $message"
  }
  detailed_placement
  estimate_parasitics -placement
  repair_hold $corner
}
detailed_placement
check_placement -verbose

# what is left on the global route, which the gate judges, is mended pin by pin: on placement
# estimates the first run kept +4.2 ps of hold at SS, and the gate read -14.5 ps at SS and
# -28.2 ps at FF. the resizer also left endpoints where they were in every pass (RSZ-0064), among
# them the core reset synchronizer's scan enable at -106.7 ps with 408 ps of setup slack. each
# failing pin with room for it gets a delay cell of its own in front
source flow/clp_top/grt.tcl
pin_access
global_route_top -congestion_iterations 15 -allow_congestion

# long wires that placement estimates underrate: the gate after the first such run counted 69
# slew misses at SS on the global route, most on the read hub's merge selects, and 35 with a
# margin of 10%, since its own route differs from the incremental one here. the slow session
# runs first, since faster edges after the fast session's mend took a remap output into lane 1's
# links from 5 ps to -16.1 ps of hold at FF
if {$corner eq "slow"} {
  estimate_parasitics -global_routing
  repair_design -slew_margin 20 -cap_margin 20
}

# the route is laid with pin access, as the gate lays it: without it, mended to 0 here, the gate
# read -15.9 ps at FF on one of the remap's outputs. a delay cell goes only where setup at SS
# keeps room for it and 10 ps more: the fast session reads the slow session's slack at SS, since
# its own corner cannot show it, and a target of 15 ps judged on the fast corner's setup left
# -69.6 ps at SS on the read hub's port registers
set mend_target 5.0
set room_margin 10.0
# each delay cell: its cost to setup at SS, and its least delay at this session's corner, read from
# the kit's LVT Liberty at 20 ps of input slew and 1.44 fF (SS: 31, 46, 64 and 83 ps falling, the
# cost taken 15% higher for wire and derating, as HB4xp67 cost about 95 ps in the second attempt;
# the gain from the rising arc at 10 ps and 0.72 fF). the smallest cell that covers an endpoint's
# miss and fits its room goes in, else the largest that fits: with HB4xp67 alone, endpoints with
# less than 105 ps of room, such as u_lookup.lk_valid_reg/D at -17.9 ps, got none
set delay_cells {
  HB1xp67_ASAP7_75t_L {36 22 12}
  HB2xp67_ASAP7_75t_L {53 32 18}
  HB3xp67_ASAP7_75t_L {74 43 24}
  HB4xp67_ASAP7_75t_L {95 56 31}
}
proc choose_delay_cell {miss room} {
  global delay_cells room_margin corner
  set fitting {}
  dict for {cell figures} $delay_cells {
    lassign $figures cost gain_slow gain_fast
    set gain [expr {$corner eq "slow" ? $gain_slow : $gain_fast}]
    if {$cost + $room_margin > $room} continue
    if {$gain >= $miss} {
      return [list $cell $cost]
    }
    set fitting [list $cell $cost]
  }
  return $fitting
}
set setup_room {}
if {$corner eq "fast"} {
  foreach line [split [string trim [exec cat $out/$::env(HOLD_STAGE)_setup_slack.txt]] \n] {
    dict set setup_room [lindex $line 0] [lindex $line 1]
  }
}
set spent {}
set total_added 0
proc mend_pass {label} {
  global corner mend_target setup_room spent total_added
  estimate_parasitics -global_routing
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $mend_target] {
    lappend ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  # placement estimates while inserting: on the router's parasitics every insertion routed the
  # touched nets again at once, and 1,000 insertions took over ten minutes
  estimate_parasitics -placement
  set added 0
  set sizes {}
  foreach {name slack} $ends {
    set pin [get_pins $name]
    if {$corner eq "fast"} {
      set room [expr {[dict exists $setup_room $name] ? [dict get $setup_room $name] : 0.0}]
      set room [expr {$room - ([dict exists $spent $name] ? [dict get $spent $name] : 0.0)}]
    } else {
      set room [get_property $pin slack_max]
    }
    set choice [choose_delay_cell [expr {$mend_target - $slack}] $room]
    if {![llength $choice]} continue
    lassign $choice cell cost
    dict set spent $name [expr {([dict exists $spent $name] ? [dict get $spent $name] : 0.0) + $cost}]
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name holdmend -net_name holdmendnet
    dict incr sizes $cell
    incr added
  }
  incr total_added $added
  puts "hold: mend $label, [expr {[llength $ends] / 2}] endpoints below $mend_target ps on the global route, $added delay cells ($sizes)"
  return $added
}
unset_dont_use $hold_cells
free_scan_enable
for {set pass 0} {$pass < 4} {incr pass} {
  if {![mend_pass "pass $pass"]} break
}
detailed_placement
check_placement -verbose

# the mend's last pass reads a fresh global route, laid as the gate lays it: the incremental route
# of the passes above read the remap's outputs into lane 1's and lane 2's link stages up to 9 ps
# higher than the gate's own route did, and the gate missed hold at FF by 3.8 ps there
if {$total_added} {
  pin_access
  global_route_top -congestion_iterations 15 -allow_congestion
  if {[mend_pass "on a fresh route"]} {
    detailed_placement
    check_placement -verbose
  }
}
estimate_parasitics -global_routing

# setup slack of every register input at SS for the fast session, with scan_en free
if {$corner eq "slow"} {
  set file [open $out/$::env(HOLD_STAGE)_setup_slack.txt w]
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 1e6} {
      puts $file [format "%s %.1f" [get_full_name $pin] $slack]
    }
  }
  close $file
}
set_case_analysis 0 [get_ports scan_en]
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
