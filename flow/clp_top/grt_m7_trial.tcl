source flow/lib/flow.tcl

# a detailed route of a few nets that the global router takes across a partition on M7, with
# every other signal net removed, to show that the router's M7 over the partitions is there for
# the detailed router too. NETS nets are taken over PARTITION, or with SELECT=pins the nets of
# up to six pins on the partition's own pins
read_db $::env(DB)
set block [ord::get_db_block]
set partition [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : "u_remap"}]
set count [expr {[info exists ::env(NETS)] ? $::env(NETS) : 24}]

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
source flow/clp_top/grt.tcl
global_route_top -congestion_iterations 15 -allow_congestion

# the trial's nets. crossing nets have an M7 guide over the partition's whole height and plain
# names, which the DEF below is searched by
set box [[$block findInst $partition] getBBox]
set M7 [[ord::get_db_tech] findLayer M7]
set kept {}
if {[info exists ::env(SELECT)] && $::env(SELECT) eq "pins"} {
  foreach iterm [[$block findInst $partition] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net in $kept} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 6} continue
    lappend kept $net
    if {[llength $kept] >= $count} break
  }
} else {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [regexp {[][\\]} [$net getName]]} continue
    foreach guide [$net getGuides] {
      set guide_box [$guide getBox]
      if {[$guide getLayer] eq $M7 && [$guide_box xMin] >= [$box xMin] && [$guide_box xMax] <= [$box xMax]
          && [$guide_box yMin] <= [$box yMin] && [$guide_box yMax] >= [$box yMax]} {
        lappend kept $net
        break
      }
    }
    if {[llength $kept] >= $count} break
  }
}
if {[llength $kept] < $count} {
  fail "only [llength $kept] nets found for the trial over $partition"
}
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $kept} continue
  odb::dbNet_destroy $net
  incr removed
}
puts "trial: [llength $kept] nets over $partition kept, $removed removed"

file delete -force $out/grt_m7_trial_drc.rpt
detailed_route -output_drc $out/grt_m7_trial_drc.rpt -droute_end_iter 16 -verbose 1

# each kept net: its wire on M7 within the partition's box, read back from the routed DEF
write_def $out/grt_m7_trial.def
set stream [open $out/grt_m7_trial.def]
set def [read $stream]
close $stream
set file [open $out/grt_m7_trial.rpt w]
set total 0.0
set routed 0
foreach net $kept {
  set name [$net getName]
  set start [string first "- $name (" $def]
  if {$start < 0} {
    puts $file [format "%-60s %s" $name [expr {[$net getWire] eq "NULL" ? "unrouted" : "routed"}]]
    incr routed [expr {[$net getWire] ne "NULL"}]
    continue
  }
  set end [string first ";" $def $start]
  set text [string range $def $start $end]
  set length 0
  foreach {match x0 y0 x1 y1} [regexp -all -inline {M7 \( (\d+) (\d+)(?: \d+)? \) \( (\*|\d+) (\*|\d+)(?: \d+)? \)} $text] {
    if {$x1 eq "*"} {
      set x1 $x0
    }
    if {$y1 eq "*"} {
      set y1 $y0
    }
    if {$x0 != $x1 || $x0 < [$box xMin] || $x0 > [$box xMax]} continue
    set low [expr {max(min($y0, $y1), [$box yMin])}]
    set high [expr {min(max($y0, $y1), [$box yMax])}]
    if {$high > $low} {
      incr length [expr {$high - $low}]
    }
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
  set total [expr {$total + [microns $length]}]
  puts $file [format "%-60s M7 over %s %.1f um" $name $partition [microns $length]]
}
set violations 0
if {[file exists $out/grt_m7_trial_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type} [exec cat $out/grt_m7_trial_drc.rpt]]
}
puts $file [format "nets %d, routed %d, M7 over %s %.1f um, violations %d" [llength $kept] $routed $partition $total $violations]
close $file
puts [exec cat $out/grt_m7_trial.rpt]
