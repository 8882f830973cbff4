#!/usr/bin/env bash
# =============================================================================
# check_reset_x_fault.sh    Reset check run on RTL with injected faults
# =============================================================================
set -u -o pipefail

cd "$(dirname "$0")/.."

fault_root=build/reset_x/fault
missed=0

fail() {
    echo "check_reset_x_fault: FAIL ($1)"
    exit 1
}

command -v jq > /dev/null || fail "jq not found"
mapfile -t rtl < <(jq -r '.files[]' design.json) || fail "design.json has no file list"
[ "${#rtl[@]}" -gt 0 ] || fail "no RTL files"

# -----------------------------------------------------------------------------
# Fault runs
# -----------------------------------------------------------------------------

# Arguments: name, RTL file, sed program, pattern the failing run must print
run_fault() {
    local name=$1 file=$2 program=$3 expected=$4
    local folder=$fault_root/$name
    local copies=()

    rm -rf "$folder"
    mkdir -p "$folder/rtl"
    for source in "${rtl[@]}"; do
        cp "$source" "$folder/rtl/" || fail "cannot copy $source"
        copies+=("$folder/rtl/$(basename "$source")")
    done

    sed -i -e "$program" "$folder/rtl/$file"
    if cmp -s "rtl/$file" "$folder/rtl/$file"; then
        fail "fault $name left rtl/$file unchanged"
    fi
    diff "rtl/$file" "$folder/rtl/$file"

    RESET_X_RTL="${copies[*]}" RESET_X_BUILD="$folder/sim" scripts/check_reset_x.sh \
        > "$folder/check.log" 2>&1
    local status=$?
    grep -E "^UNKNOWN" "$folder/check.log" | sed -n -e '1p' -e '$p'
    grep -E "^(ERROR|RESET_X|check_reset_x)" "$folder/check.log" | head -n 4

    # The check must fail on the simulation itself, not on a build problem
    if [ "$status" -ne 0 ] && grep -q -E "^RESET_X FAIL" "$folder/check.log" &&
       grep -q -E "$expected" "$folder/check.log"; then
        echo "fault $name: detected"
    else
        echo "fault $name: NOT detected (exit $status)"
        missed=$((missed + 1))
    fi
}

# Merger output valid without its reset value. It stays X through the core
# reset and until the first gated clock edge after the synchronizer releases.
run_fault merge_valid_no_reset rast_merge.sv \
    '0,/span_valid <= 1.b0;/{/span_valid <= 1.b0;/d}' \
    '^UNKNOWN span_valid'

# Lanes that skip the clear after reset sweep unknown cell words. Coverage
# tests on X take their false branch in RTL simulation, so the X shows as
# lost spans rather than as an unknown output.
run_fault lane_clear_skipped rast_lane.sv \
    "s/clear_index <= 10'd0;/clear_index <= 10'd512;/" \
    '^ERROR band gave'

if [ "$missed" -ne 0 ]; then
    echo "check_reset_x_fault: FAIL ($missed faults not detected)"
    exit 1
fi
echo "check_reset_x_fault: PASS (every fault detected)"
