# ==============================================================================
# views.tcl    Hand-off views of the routed block, one per session
# ==============================================================================

source flow/settings.tcl
source flow/lib/design.tcl
set ::clock_tree_built 1

set view      $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir

# Liberty of the typical corner, for the timing view only
dict set corner_libs typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_dir/lib/${edge_sram}_typ_1p20V_25C.lib \
    $sram_dir/lib/${cell_sram}_typ_1p20V_25C.lib]

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# The abstract obstructs every layer over the whole outline. The keep-out
# is the chip's, for its monitor, so each obstruction is cut around it.
if {$view eq "lef"} {
    read_db $build_dir/final.odb
    set lef $views_dir/monoceros_rast.lef
    write_abstract_lef -bloat_occupied_layers $lef.full

    set die [[ord::get_db_block] getDieArea]
    set width  [expr {[$die xMax] / 1000.0}]
    set height [expr {[$die yMax] / 1000.0}]
    set keepout_width  [expr {$width / 5}]
    set keepout_height [expr {$height / 4}]
    set outline [format "RECT  0 0 %g %g ;" $width $height]
    set cut [format "RECT  %g 0 %g %g ;\n     RECT  0 %g %g %g ;" \
        $keepout_width $width $height $keepout_height $keepout_width $height]

    set stream [open $lef.full r]
    set text [read $stream]
    close $stream
    set count [regsub -all -- [string map {. \\.} $outline] $text $cut text]
    if {$count == 0} {
        error "views: the abstract has no obstruction over the outline"
    }
    set stream [open $lef w]
    puts -nonewline $stream $text
    close $stream
    file delete $lef.full
    puts "views: $count obstructions cut around the keep-out"
    exit
}

# ------------------------------------------------------------------------------
# Constraints by mode
# ------------------------------------------------------------------------------

if {[regexp {^sdc_(func|shift)$} $view -> mode]} {
    read_kit_libraries
    read_db $build_dir/final.odb
    read_sdc constraints/$mode.sdc
    write_sdc -no_timestamp $views_dir/monoceros_rast.$mode.sdc
    exit
}

# ------------------------------------------------------------------------------
# Timing model of one corner
# ------------------------------------------------------------------------------

# Each corner is written in a session of its own. With several corners
# loaded, a fast model gets the slow corner's clock-to-output delays.
if {![regexp {^lib_(slow|typ|fast)$} $view -> corner]} {
    error "views: unknown view $view"
}
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
}
read_db $build_dir/final.odb

# The model takes no port driver: write_timing_model would add the driving
# cell's delay to every arc from an input.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc
# The slow and fast models read the extraction at their corner's
# capacitance scale (final.tcl writes both copies), the typical one as it is.
set corner_spef [dict create slow $build_dir/final_slow.spef fast $build_dir/final_fast.spef \
    typ $views_dir/monoceros_rast.spef]
read_spef [dict get $corner_spef $corner]
write_timing_model -scene $corner -library_name monoceros_rast_$corner \
    -cell_name monoceros_rast $views_dir/monoceros_rast_$corner.lib
