# usage: DB=placed.odb|cells.def [LIMIT=25] openroad -no_init -exit scripts/check_slvt.tcl

proc fail {message} {
  puts "CHECK FAIL: $message"
  exit 1
}

if {![info exists ::env(DB)] || $::env(DB) eq ""} {
  fail "DB names no database"
}
set database $::env(DB)
if {![file exists $database]} {
  fail "no placed database $database"
}
set limit 25.0
if {[info exists ::env(LIMIT)]} {
  set limit $::env(LIMIT)
}

if {[catch {
  if {[file extension $database] eq ".def"} {
    source flow/lib/settings.tcl
    foreach lef [cell_lefs $vts] {
      read_lef $lef
    }
    read_def $database
  } else {
    read_db $database
  }
} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no design"
}

# standard cells by threshold flavour; fill, tap, decap and macros are left out
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isPad]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> tag]} {
    dict incr counts other
    continue
  }
  dict incr counts [dict get {L LVT R RVT SL SLVT} $tag]
}

set total 0
foreach flavour {LVT RVT SLVT other} {
  incr total [dict get $counts $flavour]
}
puts "design [$block getName] from $database"
foreach flavour {LVT RVT SLVT other} {
  set count [dict get $counts $flavour]
  set share [expr {$total ? 100.0 * $count / $total : 0.0}]
  puts [format "%-6s %8d  %6.2f%%" $flavour $count $share]
}
puts [format "%-6s %8d" total $total]
if {$total == 0} {
  fail "no standard cells in $database"
}

set percent [expr {100.0 * [dict get $counts SLVT] / $total}]
puts [format "FIGURE slvt_pct %.2f" $percent]
if {$percent > $limit} {
  fail [format "SLVT is %.2f%% of the standard cells, limit %s%%" $percent $limit]
}
puts [format "CHECK PASS: SLVT is %.2f%% of the standard cells, limit %s%%" $percent $limit]
