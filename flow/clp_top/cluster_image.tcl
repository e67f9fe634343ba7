# usage: DB=X.odb PNG=Y.png DESIGN=clp_top OUT=DIR THREADS=1 openroad -no_init -exit flow/clp_top/cluster_image.tcl
source flow/lib/flow.tcl
source flow/clp_top/clusters.tcl
read_db $::env(DB)
read_timing SS
read_constraints func

# the top's registers as dots in the colour of their cluster, as the clock stage finds them, over
# the partitions; drawn as SVG and turned into PNG by ImageMagick
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {1800.0 / [microns [$die dx]]}]
set height [expr {round([microns [$die dy]] * $scale)}]
proc x {dbu} {
  return [format %.1f [expr {[microns $dbu] * $::scale}]]
}
proc y {dbu} {
  return [format %.1f [expr {$::height - [microns $dbu] * $::scale}]]
}

set colours {host #e6194b centre #f5c518 read_hub #3cb44b remap #911eb4 lane0 #4363d8 lane1 #42d4f4 lane2 #f58231 lane3 #f032e6}
set svg [list "<svg xmlns='http://www.w3.org/2000/svg' width='1800' height='[expr {$height + 40}]'>"]
lappend svg "<rect width='100%' height='100%' fill='white'/>"
lappend svg "<rect x='0' y='0' width='1800' height='$height' fill='none' stroke='black'/>"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend svg "<rect x='[x [$box xMin]]' y='[y [$box yMax]]' width='[x [$box getDX]]' height='[format %.1f [expr {[microns [$box getDY]] * $scale}]]' fill='#dddddd'/>"
  lappend svg "<text x='[x [expr {([$box xMin] + [$box xMax]) / 2}]]' y='[y [expr {([$box yMin] + [$box yMax]) / 2}]]' font-family='DejaVu Sans' font-size='16' text-anchor='middle' fill='#555555'>[$inst getName]</text>"
}
set registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    lappend registers $inst
  }
}
dict for {inst cluster} [register_clusters $registers] {
  lassign [$inst getLocation] px py
  lappend svg "<circle cx='[x $px]' cy='[y $py]' r='1.2' fill='[dict get $colours $cluster]'/>"
}
set lx 10
dict for {cluster colour} $colours {
  lappend svg "<rect x='$lx' y='[expr {$height + 12}]' width='14' height='14' fill='$colour'/>"
  lappend svg "<text x='[expr {$lx + 20}]' y='[expr {$height + 25}]' font-family='DejaVu Sans' font-size='16'>$cluster</text>"
  incr lx 130
}
lappend svg "</svg>"

set file [open $::env(PNG).svg w]
puts $file [join $svg \n]
close $file
exec convert $::env(PNG).svg $::env(PNG)
file delete $::env(PNG).svg
