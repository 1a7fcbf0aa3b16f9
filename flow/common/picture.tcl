foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# offscreen drawing needs the area spelled out
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
set width_um [expr {[lindex $area 2] - [lindex $area 0]}]
# wires only where asked, since they hide a placement
set nets [expr {[info exists ::env(PICTURE_NETS)] ? "true" : "false"}]
save_image -area $area -resolution [expr {$width_um / 600.0}] \
  -display_option [list {Nets/*} $nets] -display_option {{Misc/Detailed view} true} $::env(PICTURE_PNG)
