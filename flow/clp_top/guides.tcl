# guides above the top routing layer go down to it. the global router sees M8 (with no capacity)
# only so that M7 stays open over the partitions, but an incremental route put a few guides there
# all the same, which the detailed router, limited to M7, refuses (DRT-0155). the routing stage
# (route.tcl) and the fix stage's rounds (fix_round.tcl) carry the same procedure in their own text
proc guides_to_top_layer {} {
  set tech [[ord::get_db] getTech]
  set top [$tech findLayer $::max_layer]
  set top_level [$top getRoutingLevel]
  set moved 0
  foreach net [[ord::get_db_block] getNets] {
    set high {}
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] > $top_level} {
        lappend high $guide
      }
    }
    if {![llength $high]} continue
    incr moved
    foreach guide $high {
      set via [$guide getViaLayer]
      if {$via ne "NULL" && [$via getRoutingLevel] > $top_level} {
        set via $top
      }
      odb::dbGuide_create $net $top $via [$guide getBox] [$guide isCongested]
      odb::dbGuide_destroy $guide
    }
  }
  puts "guides: $moved nets had guides above $::max_layer, now on it"
  return $moved
}
