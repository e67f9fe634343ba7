source flow/lib/flow.tcl

# one corner a session: with several loaded, every view took the slow clock-to-output
set corner $::env(CORNER)
read_db $out/final.odb
read_timing $corner

# the views are timed without a driving cell, which would count into every arc, and with
# scan_en free, so that the shift paths through the scan ports stay in the model
set file [open constraints/$design.func.sdc]
set constraints [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
regsub -all -line {^set_case_analysis 0 \[get_ports scan_en\]$} $constraints {} constraints
set view_sdc $out/views_$corner.sdc
set file [open $view_sdc w]
puts $file $constraints
close $file
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# the model's arcs can start only at a clock input port. a generated clock on an output port
# relates the port's arcs to the port itself, and one inside the block keeps its registers out
# of the model, so every generated clock is left out and the forwarded ports are timed from
# clk_core. the partitions forward no clock and keep flow/lib/views.tcl
set forwarded {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach source [get_property $clock sources] {
    set port [get_ports -quiet [get_full_name $source]]
    if {[llength $port] && [get_property $port direction] eq "output"} {
      lappend forwarded [get_full_name $port]
    }
  }
}
if {![llength $forwarded]} {
  fail "views: no generated clock on an output port"
}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  }
}

# the kit has one set of extraction rules, so the corners differ in their cells only
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef

set view $out/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# clock edges and the transitions they give at each forwarded port. asked before the model is
# written, the arrivals leave derated clock latencies that the model then takes up
set arrivals {}
foreach port $forwarded {
  tee -quiet -variable report [list report_arrival [get_ports $port]]
  foreach line [split $report \n] {
    if {[regexp {^\((\S+) (\^|v)\) r (\S+) f (\S+)} $line -> clock edge rise fall]} {
      set type [dict get {^ rising_edge v falling_edge} $edge]
      foreach transition {rise fall} arrival [list $rise $fall] {
        if {![string match ---* $arrival]} {
          lappend arrivals [list $port $clock $type $transition]
        }
      }
    }
  }
  if {[lsearch -index 0 $arrivals $port] < 0} {
    fail "views: no clock arrival found at $port"
  }
}

# write_timing_model gives each clock edge a table for both transitions of the port. a forwarded
# clock has one transition for each edge, and the table of the other holds no delay of the layout
# but values left in memory (negative ones, or up to 1.7e31 ps), so it is removed
set file [open $view]
set lines [split [read -nonewline $file] \n]
close $file
set file [open $view w]
set pin {}
set skip 0
foreach line $lines {
  regexp {^    \w+\("([^"]+)"\)} $line -> pin
  regexp {related_pin : "([^"]+)"} $line -> related
  regexp {timing_type : (\w+);} $line -> type
  if {$pin in $forwarded && [regexp {^        (cell_(rise|fall)|(rise|fall)_transition)\(} $line -> table a b]} {
    set skip [expr {[list $pin $related $type $a$b] ni $arrivals}]
  }
  if {!$skip} {
    puts $file $line
  } elseif {$line eq "        \}"} {
    set skip 0
  }
}
close $file
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
