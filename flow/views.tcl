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

if {$view eq "lef"} {
    read_db $build_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/monoceros_rast.lef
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
