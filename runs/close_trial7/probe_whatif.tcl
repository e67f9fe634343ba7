# the setup and hold paths through hold20825 as routed and with that buffer resized (no routing)
# probe of a closing-stage database (runs/top_close.rst, trial 6's second part and trial 7), run from a
# folder holding flow/ and build/ (a trial's wd), with CORNER (SS or FF), MODE, DB, SPEF, DESIGN=clp_top,
# OUT and THREADS set, and SRC for probe_src.tcl (none, detailed_routing or placement):
#   openroad -no_init -exit -threads 1 runs/close_trial7/probe_whatif.tcl
source flow/lib/flow.tcl
set corner $::env(CORNER)
read_db $::env(DB)
read_timing $corner
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints $::env(MODE)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
proc show {} {
  report_checks -through [get_pins hold20825/Y] -path_delay max -format end -group_path_count 5 -endpoint_path_count 1
  report_checks -through [get_pins hold20825/Y] -path_delay min -format end -group_path_count 10 -endpoint_path_count 1
  report_checks -through [get_pins wire10454/Y] -path_delay min -format end -group_path_count 10 -endpoint_path_count 1
  report_worst_slack -max
  report_worst_slack -min
}
puts "== as routed"
show
report_net [get_full_name [get_nets -of_objects [get_pins hold20825/Y]]]
report_net [get_full_name [get_nets -of_objects [get_pins wire10454/Y]]]
foreach m {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_SL} {
  replace_cell [get_cells hold20825] [lindex [get_lib_cells */$m] 0]
  puts "== hold20825 as $m"
  show
}
