#!/usr/bin/env bash
# =============================================================================
# check_reset_x.sh    Four-state reset simulation with Icarus Verilog
# =============================================================================
set -u -o pipefail

cd "$(dirname "$0")/.."

build=${RESET_X_BUILD:-build/reset_x}
compile_limit=${RESET_X_COMPILE_SECONDS:-120}
run_limit=${RESET_X_RUN_SECONDS:-300}

fail() {
    echo "check_reset_x: FAIL ($1)"
    exit 1
}

# -----------------------------------------------------------------------------
# Tools and sources
# -----------------------------------------------------------------------------

for tool in iverilog vvp timeout jq; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# Icarus 12 leaves the delayed nets of $setuphold undriven, so the kit's clock
# gate model drives X and every gated clock stops
version=$(iverilog -V 2>&1 | sed -n -e 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
[ -n "$version" ] || fail "cannot read the Icarus Verilog version"
[ "$version" -ge 13 ] || fail "Icarus Verilog $version found, 13 or later needed"

# RESET_X_RTL, a space-separated file list, replaces the design's own
if [ -n "${RESET_X_RTL:-}" ]; then
    read -r -a rtl <<< "$RESET_X_RTL"
else
    mapfile -t rtl < <(jq -r '.files[]' design.json) || fail "design.json has no file list"
fi
[ "${#rtl[@]}" -gt 0 ] || fail "no RTL files"

mapfile -t macros < <(jq -r '.macros[]' design.json) || fail "design.json has no macro list"
[ "${#macros[@]}" -gt 0 ] || fail "no macros"

# Kit models as the sign-off bench takes them: each macro's wrapper model with
# -DFUNCTIONAL and the behavioural cores, plus the clock gate cell
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=()
for macro in "${macros[@]}"; do
    models+=("$sram_models/$macro.v")
done
models+=("$sram_models"/*_core_*.v "$cell_models/sg13g2_udp.v" "$cell_models/sg13g2_stdcell.v")

for file in tb/rast_reset_x_tb.sv "${rtl[@]}" "${models[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

# -----------------------------------------------------------------------------
# Compile
# -----------------------------------------------------------------------------

mkdir -p "$build"
rm -f "$build/rast_reset_x.vvp" "$build/compile.log" "$build/run.log"

start=$(date +%s)
timeout "$compile_limit" iverilog -g2012 -DFUNCTIONAL -s rast_reset_x_tb \
    -o "$build/rast_reset_x.vvp" \
    tb/rast_reset_x_tb.sv "${rtl[@]}" "${models[@]}" > "$build/compile.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "compile timed out after ${compile_limit} s, see $build/compile.log"
[ "$status" -eq 0 ] || fail "compile error $status, see $build/compile.log"
[ -f "$build/rast_reset_x.vvp" ] || fail "no simulation image, see $build/compile.log"

# Constructs that Icarus handles only in part. The notes on the kit cells'
# edge-sensitive timing paths are left out, since timing is not simulated.
grep "sorry:" "$build/compile.log" | grep -v "ifnone with an edge-sensitive path" | sort -u

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

timeout "$run_limit" vvp -n "$build/rast_reset_x.vvp" > "$build/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E "^(UNKNOWN|ERROR|BEAT|APB read|RESET_X)" "$build/run.log" | head -n 60

[ "$status" -eq 124 ] && fail "simulation timed out after ${run_limit} s, see $build/run.log"

summary=$(grep -E "^RESET_X (PASS|FAIL)" "$build/run.log" | tail -n 1)
[ -n "$summary" ] || fail "no summary line, exit $status, see $build/run.log"

# Assertions inside the RTL print ERROR through $error
assertions=$(grep -c -E "^ERROR: " "$build/run.log")
[ "$assertions" -eq 0 ] || fail "$assertions RTL assertion failures, see $build/run.log"

case "$summary" in
    "RESET_X PASS"*)
        [ "$status" -eq 0 ] || fail "simulation exit $status after a passing summary"
        echo "check_reset_x: PASS (${seconds} s, ${#rtl[@]} RTL files)"
        exit 0
        ;;
esac
fail "${summary#RESET_X FAIL: }, exit $status"
