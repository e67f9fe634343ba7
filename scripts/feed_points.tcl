# feed points of the top's rails for signoff's static drop analysis: the chip's M8 straps run west
# to east at a pitch of 40 um per net, VDD from y = 12 um and VSS 20 um above it, and feed each
# M7 strap of their net where they cross it. prints the [power] sources as TOML
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set first {VDD 12.0 VSS 32.0}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "FEED FAIL: no net $name"
    exit 1
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  set points {}
  foreach strap [lsort -real -index 0 $straps] {
    lassign $strap x low high
    for {set y [dict get $first $name]} {$y < $height} {set y [expr {$y + 40.0}]} {
      if {$y >= $low && $y <= $high} {
        lappend points [format {["M7", %.3f, %.3f]} $x $y]
      }
    }
  }
  if {[llength $points] < 10} {
    puts "FEED FAIL: $name has [llength $points] feed points"
    exit 1
  }
  puts "sources.$name = \["
  foreach point $points {
    puts "  $point,"
  }
  puts "\]"
}
