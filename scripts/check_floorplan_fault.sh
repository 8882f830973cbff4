#!/usr/bin/env bash
# =============================================================================
# check_floorplan_fault.sh    Floorplan check run on a database with a fault
# =============================================================================
set -u -o pipefail

cd "$(dirname "$0")/.."

database=${1:-build/flow/place.odb}
folder=build/floorplan_fault
openroad=${OPENROAD:-openroad}

fail() {
    echo "check_floorplan_fault: FAIL ($1)"
    exit 1
}

[ -f "$database" ] || fail "$database does not exist"
command -v "$openroad" > /dev/null || fail "$openroad not found"
mkdir -p "$folder"

# -----------------------------------------------------------------------------
# Fault: one cell of lane 0 moved into the region of lane 3
# -----------------------------------------------------------------------------

FAULT_FROM=$database FAULT_TO=$folder/moved.odb "$openroad" -exit -no_init -log "$folder/move.log" \
    scripts/check_floorplan_fault.tcl > /dev/null 2>&1 || fail "cannot write the faulty database, see $folder/move.log"
grep -q "^moved " "$folder/move.log" || fail "no lane 0 cell was moved"

CHECK_ODB=$folder/moved.odb "$openroad" -exit -no_init -log "$folder/check.log" \
    scripts/check_floorplan.tcl > /dev/null 2>&1
status=$?
grep -q "^FAIL regions: 1 lane cells outside" "$folder/check.log" \
    || fail "the check did not report the moved cell, see $folder/check.log"
[ "$status" -ne 0 ] || fail "the check passed the faulty database"
echo "check_floorplan_fault: the check failed on the moved cell, as it must"
