# ==============================================================================
# synth.tcl    Yosys synthesis, hierarchical then flattened
# ==============================================================================

yosys -import
source flow/settings.tcl
set report_dir $build_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

read_liberty -lib $synth_lib
foreach lib [lrange [dict get $corner_libs slow] 1 end] {
    read_liberty -lib $lib
}

read_slang --top $design_top --keep-hierarchy --ignore-assertions \
    -D SYNTHESIS {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design_top

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

# The hierarchy stays until every module is mapped. Flat optimization would
# merge the lanes' equal broadcast registers into one copy for all five lanes.
synth -top $design_top -run :fine
synth -top $design_top -run fine:check
opt -purge

chformal -remove
delete t:\$print

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

splitnets
yosys rename -wire t:\$_*DFF*

set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}

dfflibmap -liberty $synth_lib {*}$dont_use_args
opt
setundef -zero

abc -liberty $synth_lib -D $synth_period_ps {*}$dont_use_args \
    -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"
opt_clean -purge

# Mapped cells get public names, so that they keep their unit's path when the
# hierarchy is flattened.
yosys rename -enumerate -pattern g%_ c:\$*

tee -q -o $report_dir/synth_area_by_module.rpt stat -liberty $synth_lib

# ------------------------------------------------------------------------------
# Flatten and write
# ------------------------------------------------------------------------------

flatten
opt_clean -purge
splitnets
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
opt_clean -purge

tee -q -o $report_dir/synth_check.rpt check -mapped -assert
tee -q -o $report_dir/synth_area.rpt stat -liberty $synth_lib

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v.tmp
file rename -force $build_dir/synth.v.tmp $build_dir/synth.v
