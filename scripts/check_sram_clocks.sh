#!/usr/bin/env bash
# =============================================================================
# check_sram_clocks.sh    SRAM port clock pins at every corner, routed
# =============================================================================
set -u -o pipefail

cd "$(dirname "$0")/.."

openroad=${OPENROAD:-openroad}
export SRAM_CLOCK_OUT=${SRAM_CLOCK_OUT:-build/sram_clocks}
export SRAM_CLOCK_CORNERS=${SRAM_CLOCK_CORNERS:-slow typ fast}
limit=${SRAM_CLOCK_TIMEOUT:-1800}

command -v "$openroad" > /dev/null || { echo "FAIL tool: $openroad not found"; exit 1; }
mkdir -p "$SRAM_CLOCK_OUT"

# -----------------------------------------------------------------------------
# One session a corner, side by side
# -----------------------------------------------------------------------------

# --judge reads the tables already written
failed=0
if [ "${1:-}" != "--judge" ]; then
    rm -f "$SRAM_CLOCK_OUT"/*.txt
    declare -A sessions
    for corner in $SRAM_CLOCK_CORNERS; do
        SRAM_CLOCK_CORNER=$corner timeout "$limit" "$openroad" -exit -no_init -no_splash \
            scripts/check_sram_clocks.tcl > "$SRAM_CLOCK_OUT/$corner.log" 2>&1 &
        sessions[$corner]=$!
    done
    for corner in $SRAM_CLOCK_CORNERS; do
        wait "${sessions[$corner]}"
        status=$?
        if [ "$status" -ne 0 ]; then
            echo "FAIL session: $corner ended with status $status, see $SRAM_CLOCK_OUT/$corner.log"
            failed=1
            grep -m 3 -E '^(Error|\[ERROR)' "$SRAM_CLOCK_OUT/$corner.log" | sed 's/^/    /'
        fi
    done
fi

# -----------------------------------------------------------------------------
# Judgement
# -----------------------------------------------------------------------------

unset SRAM_CLOCK_CORNER
"$openroad" -exit -no_init -no_splash scripts/check_sram_clocks.tcl 2>&1 | tee "$SRAM_CLOCK_OUT/judge.log"
judged=$?
[ "$judged" -eq 0 ] && [ "$failed" -eq 0 ]
