#!/usr/bin/env bash
# =============================================================================
# check_lane_busy.sh    Lane activity in the power window, probed build
# =============================================================================
set -u -o pipefail

cd "$(dirname "$0")/.."

build=${LANE_BUSY_BUILD:-build/lanebusy/check}
compile_limit=${LANE_BUSY_COMPILE_SECONDS:-900}
run_limit=${LANE_BUSY_RUN_SECONDS:-120}

fail() {
    echo "check_lane_busy: FAIL ($1)"
    exit 1
}

# -----------------------------------------------------------------------------
# Tools and sources
# -----------------------------------------------------------------------------

for tool in verilator timeout jq python3; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

mapfile -t rtl < <(jq -r '.files[]' design.json) || fail "design.json has no file list"
mapfile -t bench < <(jq -r '.bench.files[]' design.json) || fail "design.json has no bench file list"
top=$(jq -r '.bench.top' design.json)
[ "${#rtl[@]}" -gt 0 ] && [ "${#bench[@]}" -gt 0 ] || fail "empty file list"

# The bench's SRAM models as the sign-off configuration gives them, and a
# Verilator model of the clock gate cell
mapfile -t models < <(python3 -c '
import tomllib
with open("signoff/monoceros_rast.toml", "rb") as handle:
    for macro in tomllib.load(handle).get("macro", []):
        for path in macro.get("model", []):
            print(path)
') || fail "cannot read signoff/monoceros_rast.toml"
[ "${#models[@]}" -gt 0 ] || fail "no SRAM model in signoff/monoceros_rast.toml"
models+=(tb/rast_tb_cell_models.sv)

for file in "${models[@]}" "${rtl[@]}" "${bench[@]}" tb/rast_tb_lane_probe.sv; do
    [ -f "$file" ] || fail "missing $file"
done

# -----------------------------------------------------------------------------
# Compile
# -----------------------------------------------------------------------------

mkdir -p "$build"
rm -rf "$build/obj" "$build/compile.log" "$build/run.log"

# The model is split into groups and compiled without optimization, since
# its largest file takes over 15 minutes at -Os or -O1 and the run is short
timeout "$compile_limit" verilator --binary --timing --timescale 1ns/1ps -j 4 \
    --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DLANE_PROBE --top-module "$top" --Mdir "$build/obj" -o bench -Itb \
    "${models[@]}" "${rtl[@]}" "${bench[@]}" tb/rast_tb_lane_probe.sv \
    > "$build/compile.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "compile timed out after ${compile_limit} s, see $build/compile.log"
[ "$status" -eq 0 ] || fail "compile error $status, see $build/compile.log"
[ -x "$build/obj/bench" ] || fail "no simulation binary, see $build/compile.log"

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

# Further arguments go to the bench, for example a bar for this run alone
period=$(jq -r '.clocks[0].period_ns' design.json)
timeout "$run_limit" "$build/obj/bench" +test=sustained "$@" "+period_ns=$period" > "$build/run.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "simulation timed out after ${run_limit} s, see $build/run.log"

grep -E "^(FIGURE (peak|spandense)|lane |BENCH)" "$build/run.log"

failure=$(grep -E "^BENCH FAIL" "$build/run.log" | head -n 1)
[ -z "$failure" ] || fail "${failure#BENCH FAIL }"
grep -q -E "%Error|Assertion failed" "$build/run.log" && fail "error or failed assertion, see $build/run.log"
for unit in accumulate sweep; do
    for lane in 0 1 2 3; do
        grep -q -E "^FIGURE peak_${unit}_pct_lane${lane} [0-9]+\.[0-9]$" "$build/run.log" \
            || fail "no figure peak_${unit}_pct_lane${lane}"
    done
done
grep -q -E "^BENCH PASS$" "$build/run.log" || fail "no BENCH PASS, exit $status"
[ "$status" -eq 0 ] || fail "simulation exit $status after BENCH PASS"

echo "check_lane_busy: PASS"
