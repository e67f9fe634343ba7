# outline from the partitions: the row of partitions with its channels, the two ends,
# and a band north and south of the row for the links, hubs and port buffers
set partitions {}
set row_width 0.0
foreach name $partition_order {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "partition $name is missing"
  }
  lappend partitions $inst
  set row_width [expr {$row_width + [microns [[$inst getMaster] getWidth]]}]
}
set row_height [microns [[[lindex $partitions 0] getMaster] getHeight]]
set row_width [expr {$row_width + ([llength $partitions] - 1) * $channel_width}]
set die_width [snap [expr {$row_width + 2 * ($end_width + $core_margin)}] 1.728]
set die_height [expr {$row_height + $north_band_height + $south_band_height + 2 * $core_margin}]
set row_y [expr {$core_margin + $south_band_height}]
puts [format "floorplan: die %.3f x %.3f um (%.1f:1), partition row %.1f x %.1f um" $die_width $die_height [expr {$die_width / $die_height}] $row_width $row_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# partitions west to east; 0.432 um is a whole number of sites and of M5 tracks
set x [snap [expr {($die_width - $row_width) / 2.0}] 0.432]
set spans {}
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation R0
  set width [microns [[$inst getMaster] getWidth]]
  dict set spans [$inst getName] [list $x [expr {$x + $width}]]
  set x [snap [expr {$x + $width + $channel_width}] 0.432]
}

# host ports above the remap, each lane's channel below that lane, the backing store
# below the remap, clock, resets and scan at the west end
set pin_pitch 0.096
lassign [dict get $spans u_remap] remap_from remap_to
constrain_pin_groups top [list {hw_* hr_*}] [list [list $remap_from $remap_to]] $pin_pitch $die_width
set south_groups {}
set south_spans {}
foreach name $partition_order {
  if {$name eq "u_remap"} {
    lappend south_groups {rm_* clk_dram_rm}
  } else {
    set lane [string index $name end]
    lappend south_groups [list pg${lane}_* clk_dram_ch$lane]
  }
  lappend south_spans [dict get $spans $name]
}
constrain_pin_groups bottom $south_groups $south_spans $pin_pitch $die_width
set west_pins {}
foreach pattern {clk_core rst_core_n rst_dram_n scan_en test_mode scan_in* scan_out*} {
  foreach port [get_ports $pattern] {
    lappend west_pins [get_full_name $port]
  }
}
set_io_pin_constraint -pin_names $west_pins -region left:[expr {$row_y}]-[expr {$row_y + $row_height}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

