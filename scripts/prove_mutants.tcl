# ==============================================================================
# prove_mutants.tcl    Yosys miter of a module and its mutant
# ==============================================================================

yosys -import

set design      $::env(PROVE_DESIGN)
set module      $::env(PROVE_MODULE)
set gold_file   $::env(PROVE_GOLD)
set mutant_file $::env(PROVE_MUTANT)
set support     $::env(PROVE_SUPPORT)
set miter_file  $::env(PROVE_MITER)
set miter       [file rootname [file tail $miter_file]]
set parameters  $::env(PROVE_PARAMETERS)
set clocking    $::env(PROVE_CLOCKING)
set aiger_file  $::env(PROVE_AIGER)

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

read_slang --top $module $gold_file
yosys rename $module ${design}_gold
read_slang --top $module $mutant_file
yosys rename $module ${design}_mutant
foreach support_file $support {
    read_slang $support_file
}

read_verilog -sv $miter_file
foreach {name value} $parameters {
    chparam -set $name $value $miter
}
hierarchy -check -top $miter

# ------------------------------------------------------------------------------
# Clocking, zero start
# ------------------------------------------------------------------------------

# The x arms that the front end leaves in unused mux inputs are resolved as
# synthesis resolves them. Any left after that become free inputs.
yosys proc
flatten
opt_expr -mux_undef -mux_bool
opt_clean

# In cycle clocking the asynchronous resets act at once on the outputs and
# hold the state. Edge clocking makes clk an input sampled at every step, so
# a reset can also fall and rise between two clock edges.
if {$clocking eq "edge"} {
    clk2fflogic
} else {
    async2sync
}

# Every register of both copies starts at zero
setundef -undriven -anyseq
zinit -all
check -assert

# ------------------------------------------------------------------------------
# AIGER
# ------------------------------------------------------------------------------

techmap
opt_expr
opt_clean
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit $aiger_file
