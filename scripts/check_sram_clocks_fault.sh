#!/usr/bin/env bash
# =============================================================================
# check_sram_clocks_fault.sh    SRAM clock check run on faulty routed copies
# =============================================================================
set -u -o pipefail

cd "$(dirname "$0")/.."

build=${1:-build/flow}
folder=${SRAM_CLOCK_FAULT_OUT:-build/sram_clocks_fault}
openroad=${OPENROAD:-openroad}

fail() {
    echo "check_sram_clocks_fault: FAIL ($1)"
    exit 1
}

[ -f "$build/final.odb" ] || fail "$build/final.odb does not exist"
command -v "$openroad" > /dev/null || fail "$openroad not found"
rm -rf "$folder"
mkdir -p "$folder"

FAULT_FROM=$build/final.odb FAULT_DIR=$folder "$openroad" -exit -no_init -no_splash \
    scripts/check_sram_clocks_fault.tcl > "$folder/copies.log" 2>&1 || fail "cannot write the copies, see $folder/copies.log"

# run NAME DATABASE CORNERS [VARIABLE=VALUE ...]
run() {
    local name=$1 database=$2 corners=$3
    shift 3
    env SRAM_CLOCK_BUILD="$build" SRAM_CLOCK_ODB="$folder/$database.odb" SRAM_CLOCK_OUT="$folder/$name" \
        SRAM_CLOCK_CORNERS="$corners" OPENROAD="$openroad" "$@" scripts/check_sram_clocks.sh > "$folder/$name.out" 2>&1
}

# -----------------------------------------------------------------------------
# Both pins of every port on one net: must pass
# -----------------------------------------------------------------------------

run joined joined "slow typ fast" || fail "the check failed the joined copy, see $folder/joined.out"

# -----------------------------------------------------------------------------
# Faults: must fail, each for its own reason alone
# -----------------------------------------------------------------------------

# A BIST clock pin one buffer ahead of its functional pin, and one on no
# net, side by side
run apart apart "slow typ fast" &
apart=$!
run unclocked unclocked slow &
unclocked=$!
wait $apart && fail "the check passed a BIST clock pin one buffer up the tree"
wait $unclocked && fail "the check passed an unclocked BIST clock pin"
[ "$(grep -c '^FAIL apart: .*_BIST_CLK arrives' "$folder/apart.out")" -eq 3 ] \
    || fail "the check did not report the pins apart at three corners, see $folder/apart.out"
[ "$(grep -c '^FAIL' "$folder/apart.out")" -eq 3 ] || fail "the apart copy failed for another reason too"
grep -q '^FAIL arrival: .*_BIST_CLK gets no clock at slow' "$folder/unclocked.out" \
    || fail "the check did not report the unclocked pin, see $folder/unclocked.out"
[ "$(grep -c '^FAIL' "$folder/unclocked.out")" -eq 1 ] || fail "the unclocked copy failed for another reason too"

# A missing parasitics file
run missing joined slow SRAM_CLOCK_SPEF_SLOW="$folder/none.spef" && fail "the check passed without parasitics"
grep -q "^FAIL table: no table for slow" "$folder/missing.out" \
    || fail "the check did not report the missing file, see $folder/missing.out"

# A line that the judgement cannot read, in the joined copy's tables
cp -r "$folder/joined" "$folder/unparsed"
printf 'pin\tslow\tstray line\n' >> "$folder/unparsed/slow.txt"
SRAM_CLOCK_OUT=$folder/unparsed OPENROAD=$openroad scripts/check_sram_clocks.sh --judge > "$folder/unparsed.out" 2>&1 \
    && fail "the check passed a table with a stray line"
grep -q "^FAIL table: unparsed line" "$folder/unparsed.out" \
    || fail "the check did not report the stray line, see $folder/unparsed.out"

echo "check_sram_clocks_fault: the check passed the joined copy and failed on pins apart, an unclocked pin, a missing file and an unparsed line"
