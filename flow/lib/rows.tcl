# cells set on a row of the other orientation are flipped to it. detailed_placement -incremental
# left a new hold buffer of the remap upright on a flipped row, with its M1 rails on the wrong
# nets (a VDD to VSS short at sign-off)
proc orient_to_rows {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    dict set rows [[$row getBBox] yMin] [$row getOrient]
  }
  set flips {R0 MX MX R0 MY R180 R180 MY}
  set fixed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set y [lindex [$inst getLocation] 1]
    if {![dict exists $rows $y]} continue
    set upright [expr {[dict get $rows $y] eq "R0"}]
    set orient [$inst getOrient]
    if {($upright && $orient in {MX R180}) || (!$upright && $orient in {R0 MY})} {
      set location [$inst getLocation]
      $inst setOrient [dict get $flips $orient]
      $inst setLocation {*}$location
      incr fixed
    }
  }
  puts "rows: $fixed cells flipped to their row's orientation"
  return $fixed
}
