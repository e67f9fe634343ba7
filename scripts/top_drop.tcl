# usage: DB=X.odb POWER=RUN/power/instances.tsv [CONFIG=signoff/clp_top.toml] [NETS="VDD VSS"]
#   [OUT=DIR] [PNG=Y.png] [QT_QPA_PLATFORM=offscreen] openroad [-gui] -no_init -exit scripts/top_drop.tcl
# writes NET.voltage.csv and NET.current.csv into OUT, and with PNG a drop map of the last net
package require json

read_db $::env(DB)
set block [ord::get_db_block]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/top_drop"}]
file mkdir $out
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set scene [sta::parse_scene_or_default {}]

proc fail {message} {
  puts "DROP FAIL: $message"
  exit 1
}

# instance power: the sign-off's table names instances unescaped
set stream [open $::env(POWER)]
gets $stream header
set top_watts 0.0
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage watts
  if {$watts <= 0} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  psm::set_inst_power $inst $scene $watts
  set top_watts [expr {$top_watts + $watts}]
}
close $stream

set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  set report build/signoff/$master/report.json
  if {![file exists $report]} {
    fail "no sign-off run of $master ($report)"
  }
  set stream [open $report]
  set figures [dict get [json::json2dict [read $stream]] figures]
  close $stream
  set watts [expr {[dict get $figures power_mw] / 1000.0}]
  psm::set_inst_power $inst $scene $watts
  lappend partitions [$inst getName]
  puts [format "DROP %s (%s) %.3f mW" [$inst getName] $master [expr {$watts * 1e3}]]
}
puts [format "DROP top cells %.3f mW" [expr {$top_watts * 1e3}]]

# feed points from the [power] sources of the top's configuration
set stream [open [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "signoff/clp_top.toml"}]]
set config [read $stream]
close $stream

set nets [expr {[info exists ::env(NETS)] ? $::env(NETS) : "VDD VSS"}]
foreach net $nets {
  if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $config match points]} {
    fail "no sources.$net in the configuration"
  }
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set vsrc [open $out/$net.vsrc w]
  foreach {match x y} [regexp -all -inline {\["M7", ([0-9.]+), ([0-9.]+)\]} $points] {
    puts $vsrc "$x,$y,0.5,$volts"
  }
  close $vsrc

  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv \
    -enable_em -em_outfile $out/$net.current.csv

  # a partition's drop is that of its supply pins' middle, where its current is drawn
  set stream [open $out/$net.voltage.csv]
  gets $stream header
  set worst {0.0}
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    set drop [expr {abs($volts - $voltage)}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $name $x $y]
    }
    if {$name in $partitions} {
      puts [format "DROP %s %s %.1f mV %.2f%% at (%s, %s)" $net $name [expr {$drop * 1e3}] \
        [expr {100 * $drop / $supply}] $x $y]
    }
  }
  close $stream
  lassign $worst drop name x y
  puts [format "DROP %s worst pin %.1f mV %.2f%% at %s (%s, %s)" $net [expr {$drop * 1e3}] \
    [expr {100 * $drop / $supply}] $name $x $y]
}

# drop map: partitions' pins and the top's straps on M6
if {[info exists ::env(PNG)]} {
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible false
  gui::set_heatmap IRDrop Net [lindex $nets end]
  gui::set_heatmap IRDrop Layer M6
  gui::set_heatmap IRDrop GridX 4
  gui::set_heatmap IRDrop GridY 4
  gui::set_heatmap IRDrop ShowLegend 1
  gui::set_heatmap IRDrop rebuild
  gui::set_display_controls "Heat Maps/IR Drop" visible true
  save_image -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 1200 $::env(PNG)
}
