source flow/lib/flow.tcl
read_db $::env(DB_IN)
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
detailed_route -output_drc $::env(DRC) -droute_end_iter 16 -verbose 1
write_db $::env(DB_OUT)
puts "exp: routed"
