source flow/lib/place.tcl

# setup with ideal clocks on the global route's parasitics, which the placement gate judges. the
# library's stage repairs only slew and capacitance on placement estimates, and the top's vertical
# wires run longer than that: the first run of this floorplan read -517.9 ps at its gate
pin_access
source flow/clp_top/grt.tcl
global_route -congestion_iterations 15 -allow_congestion
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning -verbose} message]} {
  puts "place: setup repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded > $out/place_setup.rpt
report_tns
report_wns
write_db $out/place.odb
report_stage place
