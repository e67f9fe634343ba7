source flow/lib/flow.tcl
read_db $::env(DB_IN)
set block [ord::get_db_block]
set freed 0
foreach pin [split $::env(PINS) " "] {
  if {$pin eq ""} continue
  set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { puts "exp: no instance $inst_name"; exit 1 }
  set box [$inst getBBox]
  set r 2000
  foreach other [$block getInsts] {
    set b [$other getBBox]
    if {[$b xMax] < [$box xMin]-$r || [$b xMin] > [$box xMax]+$r || [$b yMax] < [$box yMin]-$r || [$b yMin] > [$box yMax]+$r} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr freed }
    }
  }
}
puts "exp: wires of $freed nets freed around $::env(PINS)"
write_db $::env(DB_OUT)
