# ==============================================================================
# report_links.tcl    Length and slack of the links between units
# ==============================================================================

# Usage: LINKS_ODB=build/flow/final.odb LINKS_SPEF=build/flow/final_slow.spef \
#        openroad -exit -no_init scripts/report_links.tcl

source flow/settings.tcl
source flow/lib/design.tcl
set ::clock_tree_built 1

foreach name {LINKS_ODB LINKS_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL links: $name is not set to a file"
        exit 1
    }
}
open_stage $::env(LINKS_ODB)
read_spef -corner slow $::env(LINKS_SPEF)

# Each link is named by the nets between its registers, at the top level
set links {
    "Broadcast, setup to lanes"    {bcast_data* bcast_valid bcast_kind*}
    "Credits, lanes to setup"      {bcast_credit*}
    "Spans, lanes to merger"       {span_item_x* span_item_length* span_item_coverage* span_item_end* span_item_valid*}
    "Span credits, merger to lanes" {span_item_credit* *.span_item_credit*}
    "Band start, setup to merger"  {band_start_top* band_start_valid}
    "Band done, merger to setup"   {band_done}
}

proc place_of {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

puts [format "%-31s %5s %12s %10s" link nets "length (um)" "slack (ns)"]
set failed 0
foreach {link patterns} $links {
    set nets [get_nets -quiet $patterns]
    if {[llength $nets] == 0} {
        puts "FAIL links: no nets for $link"
        incr failed
        continue
    }
    set paths [find_timing_paths -through $nets -path_delay max -scenes slow -group_path_count 10000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        puts "FAIL links: no timed path through $link"
        incr failed
        continue
    }
    set worst 1e9
    set longest 0.0
    foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
        lassign [place_of [get_property $path startpoint]] x1 y1
        lassign [place_of [get_property $path endpoint]] x2 y2
        set longest [expr {max($longest, abs($x2 - $x1) + abs($y2 - $y1))}]
    }
    puts [format "%-31s %5d %12.0f %10.3f" $link [llength $nets] $longest $worst]
}
exit [expr {$failed > 0}]
