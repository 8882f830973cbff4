# ==============================================================================
# check_sram_clocks_fault.tcl    Routed copies with SRAM clock pins moved
# ==============================================================================

# Usage: FAULT_FROM=build/flow/final.odb FAULT_DIR=build/sram_clocks_fault \
#        openroad -exit -no_init scripts/check_sram_clocks_fault.tcl

source flow/settings.tcl
source flow/lib/clock.tcl

read_db $::env(FAULT_FROM)
set block  [ord::get_db_block]
set folder $::env(FAULT_DIR)

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [string map {\\ {}} [$inst getName]] $inst]
    }
}
if {$macros eq {}} {
    error "no SRAM in $::env(FAULT_FROM)"
}
set macros [lsort -index 0 $macros]

# ------------------------------------------------------------------------------
# Joined
# ------------------------------------------------------------------------------

# Each tied clock pin goes on its port's functional clock net, as the memory
# test connects them. The new connections have no wire, so the copy stands
# for a layout with both pins of a port together.
set joined 0
foreach item $macros {
    dict for {port pins} [sram_port_pins [lindex $item 1]] {
        set net [[lindex $pins 0] getNet]
        foreach iterm [lrange $pins 1 end] {
            if {[$iterm getNet] ne $net && [tied_net [$iterm getNet]]} {
                $iterm disconnect
                $iterm connect $net
                incr joined
            }
        }
    }
}
puts "joined $joined tied clock pins"
write_db $folder/joined.odb

# ------------------------------------------------------------------------------
# Apart
# ------------------------------------------------------------------------------

# The first macro's second clock pin of port A goes one buffer up the tree.
lassign [lindex $macros 0] name inst
set pins [dict get [sram_port_pins $inst] A]
if {[llength $pins] < 2} {
    error "$name has one clock pin on port A"
}
lassign $pins functional moved
set driver [clock_net_driver [$functional getNet]]
if {$driver eq "NULL"} {
    error "no buffer drives the clock of $name"
}
set upstream [[$driver findITerm A] getNet]
$moved disconnect
$moved connect $upstream
puts "apart $name/[[$moved getMTerm] getName] onto [$upstream getName] ahead of [$driver getName]"
write_db $folder/apart.odb

# ------------------------------------------------------------------------------
# Unclocked
# ------------------------------------------------------------------------------

$moved disconnect
puts "unclocked $name/[[$moved getMTerm] getName]"
write_db $folder/unclocked.odb
