# ==============================================================================
# picture.tcl    Layout picture with units in colour
# ==============================================================================

source flow/settings.tcl
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
read_db $build_dir/$stage.odb

set die [[ord::get_db_block] getDieArea]
set width  [expr {[$die xMax] / 1000.0}]
set height [expr {[$die yMax] / 1000.0}]

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal2" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Blockages/*" visible true

# Lanes 0 to 4, setup, merger and APB slave in highlight groups. The
# database keeps the escapes of the bus brackets in instance names.
set units {gen_lane??0??.* gen_lane??1??.* gen_lane??2??.* gen_lane??3??.* gen_lane??4??.* u_setup.* u_merge.* u_apb.*}
set group 0
foreach pattern $units {
    select -type Inst -name $pattern -highlight $group
    incr group
}

save_image -area [list 0 0 $width $height] -width 720 $build_dir/$stage.png
exit
