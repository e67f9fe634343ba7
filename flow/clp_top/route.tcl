source flow/lib/flow.tcl

# the fix stage reuses this stage to route a repaired placement again from scratch
set route_in [expr {[info exists ::env(ROUTE_IN)] ? $::env(ROUTE_IN) : "$out/cts.odb"}]
set route_out [expr {[info exists ::env(ROUTE_OUT)] ? $::env(ROUTE_OUT) : "$out/route.odb"}]
set route_name [expr {[info exists ::env(ROUTE_NAME)] ? $::env(ROUTE_NAME) : "route"}]
set congestion_report [expr {$route_name eq "route" ? "$out/congestion.rpt" : "$out/${route_name}_congestion.rpt"}]
set drc_report $out/${route_name}_drc.rpt
read_db $route_in

# wires of an earlier route go, so that every net is routed again on the new placement
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
if {$cleared} {
  puts "route: wires of $cleared nets removed before routing again"
}

define_corners slow fast
source $platform/liberty_suppressions.tcl
foreach {corner lib_corner} {slow SS fast FF} {
  foreach lib [cell_libs $lib_corner $vts] {
    read_liberty -corner $corner $lib
  }
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  foreach block $blocks {
    read_liberty -corner $corner build/flow/$block/${block}_$lib_corner.lib
  }
}
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# guides above the top routing layer go down to it. the global router sees M8 (with no capacity)
# only so that M7 stays open over the partitions, but an incremental route put a few guides there
# all the same, which the detailed router, limited to M7, refuses (DRT-0155)
proc guides_to_top_layer {} {
  set tech [[ord::get_db] getTech]
  set top [$tech findLayer $::max_layer]
  set top_level [$top getRoutingLevel]
  set moved 0
  foreach net [[ord::get_db_block] getNets] {
    set high {}
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] > $top_level} {
        lappend high $guide
      }
    }
    if {![llength $high]} continue
    incr moved
    foreach guide $high {
      set via [$guide getViaLayer]
      if {$via ne "NULL" && [$via getRoutingLevel] > $top_level} {
        set via $top
      }
      odb::dbGuide_create $net $top $via [$guide getBox] [$guide isCongested]
      odb::dbGuide_destroy $guide
    }
  }
  puts "guides: $moved nets had guides above $::max_layer, now on it"
  return $moved
}

# pin access is found first with M7 as the top, since the detailed router keeps the layer range
# of its first call: found with M8 in range, the detailed router laid 13.6 mm of wire on M8
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
pin_access
source flow/clp_top/grt.tcl

# the first pass routes on with what overflow is left after 15 iterations, which the detailed
# router then meets as spacing violations; the report names the places
file delete -force $congestion_report $drc_report
tee -quiet -variable grt_log [list global_route_top -congestion_iterations 15 -allow_congestion \
  -congestion_report_file $congestion_report -verbose]
puts $grt_log
set overflow 0
set layers 0
foreach line [split $grt_log \n] {
  if {[regexp {^M\d+\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $line -> count]} {
    incr overflow $count
    incr layers
  }
}
if {!$layers} {
  fail "route: no overflow table in the global router's report"
}

# no repair between global and detailed routing: repair_design on global-route parasitics ran for
# 40 minutes on one thread without ending its first pass, so the repair of setup, hold, slew and
# capacitance is left to the fix stage, on extracted parasitics
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded > [expr {$route_name eq "route" ? "$out/grt_setup.rpt" : "$out/${route_name}_grt_setup.rpt"}]

# the platform's LEF has no antenna rules, so both find nothing unless the technology gains them
repair_antennas -iterations 3 -ratio_margin 10
check_antennas

# the detailed router stops at M7. while the global route overflows, the router's search is
# bounded at 8 iterations: on the first layout with the new bands it stood near 2,800 violations
# from the 9th on, at 8 minutes an iteration, mostly shorts on M6 where the global route had
# overflowed, and the layout goes on with them for its sign-off run
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
guides_to_top_layer
# the bound follows the layer table's overflow: the congestion report also lists gcells of the
# two-dimensional route over the partition row (41 of capacity 0 and usage 1 in the second
# attempt), which the router met with no violation
set iterations [expr {$overflow ? 8 : 64}]
puts "route: overflow $overflow after global routing, up to $iterations router iterations"
detailed_route -output_drc $drc_report \
  -droute_end_iter $iterations -verbose 1
check_antennas

set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all -line {^\s*violation type} [exec cat $drc_report]]
}
puts "route: $violations violations after detailed routing"
write_db $route_out
report_stage $route_name
