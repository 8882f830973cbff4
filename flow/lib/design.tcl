# ==============================================================================
# design.tcl    Reading the kit, the design and its constraints
# ==============================================================================

proc read_kit_libraries {} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [dict get $::corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# A constraint whose object is not found only warns in OpenSTA. The flow
# stops on it instead.
proc read_flow_constraints {} {
    utl::teeStringBegin
    set failed [catch {read_sdc $::flow_sdc} message]
    set said [utl::teeStringEnd]
    if {$failed} {
        error $message
    }
    if {[regexp -line {^\[WARNING STA-\d+\].*not found.*$} $said line]} {
        error "constraints: $line"
    }
    source $::platform_dir/setRC.tcl
}

# A stage starts from the database of the stage before it.
proc open_stage {odb} {
    read_kit_libraries
    read_db $odb
    read_flow_constraints
    set_thread_count $::thread_count
}

proc write_stage {name} {
    set path $::build_dir/$name.odb
    write_db $path.tmp
    file rename -force $path.tmp $path
}

proc um {value} {
    return [expr {round($value * 1000)}]
}
