# detailed routing of a fix round's layout in a session of its own (flow/lib/fix.tcl): the round's
# legalized cells and their global routes are in ROUTE_IN, the nets to be routed without wires.
# ROUTE_OUT gets the routed layout and ROUTE_DRC the router's violation report
source flow/lib/flow.tcl

read_db $::env(ROUTE_IN)
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
file delete -force $::env(ROUTE_DRC)
if {[catch {detailed_route -output_drc $::env(ROUTE_DRC) -droute_end_iter 64 -verbose 1} message]} {
  fail "detailed routing stopped: $message"
}
write_db $::env(ROUTE_OUT)
