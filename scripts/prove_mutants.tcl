# ==============================================================================
# prove_mutants.tcl    Yosys miter of the walker and a mutant
# ==============================================================================

yosys -import

set gold_file   $::env(PROVE_GOLD)
set mutant_file $::env(PROVE_MUTANT)
set mask_record $::env(PROVE_MASK_RECORD)
set aiger_file  $::env(PROVE_AIGER)

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

read_slang --top rast_lane_walker $gold_file
yosys rename rast_lane_walker walker_gold
read_slang --top rast_lane_walker $mutant_file
yosys rename rast_lane_walker walker_mutant

read_verilog -sv scripts/prove_mutants_miter.sv
chparam -set MASK_RECORD $mask_record prove_mutants_miter
hierarchy -check -top prove_mutants_miter

# ------------------------------------------------------------------------------
# One clock, zero start
# ------------------------------------------------------------------------------

# The x arms that the front end leaves in unused mux inputs are resolved as
# synthesis resolves them. Any left after that become free inputs.
yosys proc
flatten
opt_expr -mux_undef -mux_bool
opt_clean

# The asynchronous resets act at once on the outputs and hold the state,
# and every register of both copies starts at zero.
async2sync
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
