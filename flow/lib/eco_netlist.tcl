source flow/lib/flow.tcl
source flow/lib/eco.tcl

foreach lef [cell_lefs $vts] {
  read_lef $lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_verilog $::env(NETLIST)
link_design $design
dump_netlist $::env(DUMP)
