source flow/lib/flow.tcl

# the database that the final stage starts from (FROM): the fix stage's for a partition and an
# ECO, the closing stage's for the top
read_db $out/$::env(FROM).odb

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
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# fill: plain fillers only, since decap cells placed after routing can break spacing to the wires.
# each gap takes fillers of its neighbours' threshold flavour
set fillers {}
foreach vt $vts {
  lappend fillers FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt]
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

# open nets and antennas
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    if {$unrouted < 10} {
      puts "unrouted net [$net getName]"
    }
    incr unrouted
  }
}
if {$unrouted} {
  fail "$unrouted nets are not routed"
}
check_antennas

# the database and the DEF come before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/final.v
write_sdc -no_timestamp $out/final.sdc

# stream out with KLayout from the DEF, the cells' and the partitions' GDS
set lefs [cell_lefs $vts]
set gds_files {}
foreach vt $vts {
  lappend gds_files $platform/gds/asap7sc7p5t_28_[vt_tag $vt]_220121a.gds
}
foreach macro $macros {
  lappend lefs $platform/lef/$macro.lef
}
foreach block $blocks {
  lappend lefs build/flow/$block/$block.lef
  lappend gds_files build/flow/$block/final.gds
}
exec klayout -zz -rd design=$design -rd def_file=$out/final.def -rd lefs=$lefs -rd gds_files=$gds_files \
  -rd out_file=$out/final.gds -r flow/lib/gds.py > $out/gds.log 2>@1
puts [exec tail -1 $out/gds.log]

# extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef -corner slow $out/final.spef
read_spef -corner fast $out/final.spef

set file [open $out/final_timing.rpt w]
foreach corner {slow fast} {
  puts $file [format "%s setup_wns_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]]
  puts $file [format "%s setup_tns_ps %.1f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]]
  puts $file [format "%s hold_wns_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
close $file
puts [exec cat $out/final_timing.rpt]
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded > $out/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded > $out/final_hold.rpt
report_stage final
