proc by_name {insts} {
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

set tags [instances_of fakeram_256x128]
set ways [by_name [instances_of fakeram_256x64]]
set lists [instances_of fakeram7_256x32]
if {[llength $tags] != 1 || [llength $ways] != 4 || [llength $lists] != 1} {
  fail "expected one tag SRAM, four way SRAMs and one free-list SRAM"
}
set tag_master [[lindex $tags 0] getMaster]
set way_master [[lindex $ways 0] getMaster]
set list_master [[lindex $lists 0] getMaster]
set sram_width [microns [$tag_master getWidth]]
set sram_height [microns [$tag_master getHeight]]
set way_height [microns [$way_master getHeight]]
set list_width [microns [$list_master getWidth]]
set macro_area [expr {$sram_width * $sram_height + 4 * $sram_width * $way_height + $list_width * [microns [$list_master getHeight]]}]

# the die width follows from the height set by the tag SRAM and the starting utilization
set all_cells [cell_area]
set core_height [expr {$die_height - 2 * $core_margin}]
set core_width [expr {[snap [expr {($all_cells + $macro_area) / $utilization / $core_height + 2 * $core_margin}] 1.728] - 2 * $core_margin}]
set die_width [expr {$core_width + 2 * $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# west to east: tag column, lookup logic, way columns back to back, way and free-list logic,
# free list; every pin edge faces the logic beside it. the two logic columns share the
# free width equally. 2.16 um is a whole number of rows and of M4 tracks
set macro_columns [expr {3 * $sram_width + $list_width + 8 * $macro_halo}]
set logic_width [expr {($core_width - $macro_columns) / 2.0}]
set sram_y [snap [expr {($die_height - $sram_height) / 2.0 - 2.16}] 2.16]
set tag_x [snap [expr {$core_margin}] 0.432]
set ways_x [snap [expr {$tag_x + $sram_width + 2 * $macro_halo + $logic_width}] 0.432]
set ways_east_x [expr {$ways_x + $sram_width}]
set list_x [expr {$die_width - $core_margin - [snap $list_width 0.432]}]
set logic_east_start [expr {$ways_east_x + $sram_width}]

place_macro -macro_name [[lindex $tags 0] getName] -location [list $tag_x $sram_y] -orientation MY
# stacked ways stand 2.16 um apart: abutting, the upper way's lowest pin lay 48 nm from the
# lower way's edge and broke M4 spacing in the routed trial
set way_gap 2.16
set upper_y [expr {$sram_y + $way_height + $way_gap}]
foreach way $ways x [list $ways_x $ways_x $ways_east_x $ways_east_x] y [list $sram_y $upper_y $sram_y $upper_y] orient {R0 R0 MY MY} {
  place_macro -macro_name [$way getName] -location [list $x $y] -orientation $orient
}
place_macro -macro_name [[lindex $lists 0] getName] -location [list $list_x $sram_y] -orientation R0
puts [format "floorplan: die %.3f x %.3f um, cells %.1f um2, logic columns %.1f um" $die_width $die_height $all_cells $logic_width]

# pins over the logic columns. over the SRAMs they left only the 3 um strip between an SRAM and
# the die edge for their wires, and global routing overflowed there
set pin_pitch 0.096
set west_from [expr {$tag_x + $sram_width + $macro_halo}]
set west_to [expr {$ways_x - $macro_halo}]
set east_from [expr {$ways_east_x + $sram_width + $macro_halo}]
set east_to [expr {$list_x - $macro_halo}]
constrain_pin_groups top $north_pins [list [list $west_from $west_to] [list $east_from [expr {$east_from + 2.0}]] [list [expr {$east_from + 2.0}] $east_to]] $pin_pitch $die_width
constrain_pin_groups bottom $south_pins [list [list $west_from $west_to] [list $east_from $east_to]] $pin_pitch $die_width
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
