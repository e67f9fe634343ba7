source flow/lib/place.tcl

# scan_en and test_mode are held by case analysis, so the library's stage leaves them unbuffered,
# and scan_en is one net of 12,818 pins: both get their trees here
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]

# setup with ideal clocks, which the library's stage leaves to the tree stage: the first run of
# this floorplan read -517.9 ps at its gate. the repair works on placement estimates, since with
# the global router's parasitics it routes every net it touches again, and its first pass had not
# ended after 15 minutes
if {[catch {repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_gate_cloning -verbose} message]} {
  puts "place: setup repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded > $out/place_setup.rpt
report_tns
report_wns
write_db $out/place.odb
report_stage place
