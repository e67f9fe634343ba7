# the die width follows from the height set by the SRAMs and the starting utilization
set sram [[ord::get_db] findMaster fakeram_256x128]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
set all_cells [cell_area]
set core_height [expr {$die_height - 2 * $core_margin}]
set core_width [expr {[snap [expr {($all_cells + 2 * $sram_width * $sram_height) / $utilization / $core_height + 2 * $core_margin}] 1.728] - 2 * $core_margin}]
set die_width [expr {$core_width + 2 * $core_margin}]

# column widths at one cell density over the free core; the east column takes the rest
set free_area [expr {($core_width - 2 * ($sram_width + 2 * $macro_halo)) * $core_height}]
set density [expr {$all_cells / $free_area}]
set west_width [expr {[cell_area $west_units] / $density / $core_height}]
set channel_width [expr {max($channel_min, [cell_area $channel_units] / $density / $core_height)}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# SRAM pair in the middle, pin edges facing across the shifter channel;
# 2.16 um is a whole number of rows and of M4 tracks, so the SRAM pins land on track
set sram_y [snap [expr {($die_height - $sram_height) / 2.0 - 2.16}] 2.16]
set west_sram_x [expr {$core_margin + [snap [expr {$west_width + $macro_halo}] 0.432]}]
set east_sram_x [expr {$west_sram_x + [snap [expr {$sram_width + 2 * $macro_halo + $channel_width}] 0.432]}]
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [instances_of fakeram_256x128]]
if {[llength $srams] != 2} {
  fail "expected two fakeram_256x128, found [llength $srams]"
}
place_macro -macro_name [[lindex $srams 0] getName] -location [list $west_sram_x $sram_y] -orientation MY
place_macro -macro_name [[lindex $srams 1] getName] -location [list $east_sram_x $sram_y] -orientation R0
set west_end $west_sram_x
set east_start [expr {$east_sram_x + $sram_width}]
puts [format "floorplan: die %.3f x %.3f um, cells %.1f um2, columns west %.1f channel %.1f east %.1f um" \
  $die_width $die_height $all_cells [expr {$west_end - $core_margin}] \
  [expr {$east_sram_x - $west_sram_x - $sram_width}] [expr {$die_width - $core_margin - $east_start}]]

# pins over the columns that use them
set pin_pitch 0.096
constrain_pin_groups top $north_pins [list [list 0 $west_end] [list $west_end $east_start] [list $east_start $die_width]] $pin_pitch $die_width
constrain_pin_groups bottom $south_pins [list [list 0 [expr {$east_sram_x - $macro_halo}]] [list [expr {$east_sram_x - $macro_halo}] $die_width]] $pin_pitch $die_width
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
