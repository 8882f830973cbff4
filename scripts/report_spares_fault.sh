#!/usr/bin/env bash
# =============================================================================
# report_spares_fault.sh    Spare and edge-write reports on broken copies
# =============================================================================
set -u -o pipefail

cd "$(dirname "$0")/.."

database=${1:-build/flow/final.odb}
folder=${SPARES_FAULT_OUT:-build/spares_fault}
openroad=${OPENROAD:-openroad}

fail() {
    echo "report_spares_fault: FAIL ($1)"
    exit 1
}

[ -f "$database" ] || fail "$database does not exist"
command -v "$openroad" > /dev/null || fail "$openroad not found"
rm -rf "$folder"
mkdir -p "$folder"
cp "$database" "$folder/start.odb" || fail "cannot copy $database"

# break KIND: writes $folder/KIND.odb
break_copy() {
    FAULT_FROM=$folder/start.odb FAULT_TO=$folder/$1.odb FAULT_KIND=$1 \
        "$openroad" -exit -no_init -threads 1 scripts/report_spares_fault.tcl > "$folder/break_$1.log" 2>&1 \
        || fail "cannot write the $1 copy, see $folder/break_$1.log"
    grep -q "^fault: " "$folder/break_$1.log" || fail "the $1 copy was not broken, see $folder/break_$1.log"
    [ -f "$folder/$1.odb" ] || fail "the $1 copy was not written"
}

# report SCRIPT NAME: runs a report on $folder/NAME.odb, returns its status
report() {
    REPORT_ODB=$folder/$2.odb REPORT_FILE=$folder/$2_$1.rpt \
        "$openroad" -exit -no_init -threads 1 scripts/report_$1.tcl > "$folder/$2_$1.out" 2>&1
}

# Count of shared ties with a pin beyond 50 um in a spare report, 0 if none
distant_ties() {
    local line
    line=$(grep -E "^FAIL ties: [0-9]+ shared ties with a pin over" "$1")
    [ -n "$line" ] && echo "$line" | awk '{print $3}' || echo 0
}

# -----------------------------------------------------------------------------
# The copy as given
# -----------------------------------------------------------------------------

# Its own verdict is the check's business. It is the baseline that each
# fault must change.
report spares start
grep -qE "^report_spares: (PASS|FAIL \([0-9]+\))$" "$folder/start_spares.rpt" \
    || fail "no verdict on the copy as given, see $folder/start_spares.out"
start_distant=$(distant_ties "$folder/start_spares.rpt")

# -----------------------------------------------------------------------------
# Faults in the spare report
# -----------------------------------------------------------------------------

break_copy region
report spares region && fail "report_spares passed with no group in u_merge"
grep -q "^FAIL groups: no group in u_merge$" "$folder/region_spares.rpt" \
    || fail "report_spares did not report u_merge empty, see $folder/region_spares.rpt"
grep -q "^FAIL groups: no group in u_merge$" "$folder/start_spares.rpt" \
    && fail "u_merge had no group before the fault"

break_copy floating
report spares floating && fail "report_spares passed a floating spare input"
grep -q "^FAIL free: 1 spare inputs on no net, first: spare_000_nand0/A$" "$folder/floating_spares.rpt" \
    || fail "report_spares did not report the floating input, see $folder/floating_spares.rpt"

break_copy distant
report spares distant && fail "report_spares passed a tie load 100 um away"
[ "$(distant_ties "$folder/distant_spares.rpt")" -eq $((start_distant + 1)) ] \
    || fail "report_spares did not count the moved load's tie, see $folder/distant_spares.rpt"

# -----------------------------------------------------------------------------
# Fault in the edge-write report
# -----------------------------------------------------------------------------

report edge_writes start || fail "report_edge_writes fails on the copy as given, see $folder/start_edge_writes.rpt"
break_copy unwritten
report edge_writes unwritten && fail "report_edge_writes passed with the data registers cut off"
grep -q "^FAIL shared: no register reaches both edge SRAMs" "$folder/unwritten_edge_writes.rpt" \
    || fail "report_edge_writes did not report the missing registers, see $folder/unwritten_edge_writes.rpt"

rm -f "$folder"/*.odb
echo "report_spares_fault: both reports failed on every broken copy: no group in u_merge, a floating spare input, a tie load 100 um away, edge data registers cut off"
