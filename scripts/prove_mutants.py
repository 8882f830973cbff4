#!/usr/bin/env python3
# =============================================================================
# prove_mutants.py    Equivalence proofs of the walker's surviving mutants
# =============================================================================

import argparse
import difflib
import os
import re
import shutil
import subprocess
import sys
import time

WALKER = "rtl/rast_lane_walker.sv"


class ProofError(Exception):
    pass


# -----------------------------------------------------------------------------
# Mutations
# -----------------------------------------------------------------------------

# Each mutation replaces one block of lines, which must occur exactly once in
# the walker. The mutant numbers are those of the sign-off draw. Yosys reads
# the constant 0 of mutant 91 as one signed bit, so its inverted bit 0 is -1.
MUTATIONS = {
    "91": {
        "change": "first_cross: 'next_start_x < 0' becomes 'next_start_x < -1'",
        "mask_record": False,
        "from": [
            "            if (next_start_x < 16'sd0) begin",
        ],
        "to": [
            "            if (next_start_x < -16'sd1) begin",
        ],
    },
    "110": {
        "change": "saturated: the condition '(state == WALK) && crossing' stuck at 1",
        "mask_record": True,
        "from": [
            "        end else if ((state == WALK) && crossing) begin",
            "            position    <= 16'(boundary_x);",
            "            position_u  <= cross_u;",
            "            cross_index <= edge_left ? cross_index - 11'sd1 : cross_index + 11'sd1;",
            "            crossing    <= (cross_index != cross_last);",
            "            progress    <= progress_sum[19:0];",
            "            saturated   <= saturated || overflow || progress_sum[20];",
            "        end",
        ],
        "to": [
            "        end else if ((state == WALK) && crossing) begin",
            "            position    <= 16'(boundary_x);",
            "            position_u  <= cross_u;",
            "            cross_index <= edge_left ? cross_index - 11'sd1 : cross_index + 11'sd1;",
            "            crossing    <= (cross_index != cross_last);",
            "            progress    <= progress_sum[19:0];",
            "            saturated   <= saturated || overflow || progress_sum[20];",
            "        end else begin",
            "            saturated   <= saturated || overflow || progress_sum[20];",
            "        end",
        ],
    },
    # Not a drawn mutant: bit 0 of the full 16-bit constant, which moves the
    # first crossing of a part that starts at x = 0. The proof must fail.
    "wrong_constant": {
        "change": "first_cross: 'next_start_x < 0' becomes 'next_start_x < 1'",
        "mask_record": False,
        "from": [
            "            if (next_start_x < 16'sd0) begin",
        ],
        "to": [
            "            if (next_start_x < 16'sd1) begin",
        ],
    },
}

DRAWN = ["91", "110"]


def make_patch(name, mutation, folder):
    with open(WALKER) as stream:
        lines = stream.read().split("\n")
    block = mutation["from"]
    starts = [index for index in range(len(lines) - len(block) + 1)
              if lines[index:index + len(block)] == block]
    if len(starts) != 1:
        raise ProofError(f"mutant {name}: its lines occur {len(starts)} times in {WALKER}, not once")
    start = starts[0]
    mutated = lines[:start] + mutation["to"] + lines[start + len(block):]

    patch = "".join(difflib.unified_diff(
        [line + "\n" for line in lines], [line + "\n" for line in mutated],
        fromfile=f"a/{WALKER}", tofile=f"b/{WALKER}"))
    patch_file = os.path.join(folder, "mutant.patch")
    with open(patch_file, "w") as stream:
        stream.write(patch)
    return patch_file, start + 1


def apply_patch(name, patch_file, folder):
    # patch writes through no symbolic link, and build/ is one
    mutant_file = os.path.join(os.path.realpath(folder), "rast_lane_walker.sv")
    result = subprocess.run(["patch", "--silent", "--output", mutant_file, WALKER, patch_file],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise ProofError(f"mutant {name}: patch failed: {result.stdout}{result.stderr}")
    with open(WALKER) as gold, open(mutant_file) as mutant:
        if gold.read() == mutant.read():
            raise ProofError(f"mutant {name}: the patched copy equals {WALKER}")
    return mutant_file


# -----------------------------------------------------------------------------
# Miter and engines
# -----------------------------------------------------------------------------

def build_miter(name, mutant_file, mask_record, folder, seconds):
    aiger_file = os.path.join(folder, "miter.aig")
    log_file = os.path.join(folder, "yosys.log")
    environment = dict(os.environ,
                       PROVE_GOLD=WALKER,
                       PROVE_MUTANT=mutant_file,
                       PROVE_MASK_RECORD="1" if mask_record else "0",
                       PROVE_AIGER=aiger_file)
    try:
        result = subprocess.run(["yosys", "-q", "-l", log_file, "-c", "scripts/prove_mutants.tcl"],
                                env=environment, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        raise ProofError(f"mutant {name}: yosys timed out after {seconds} s, see {log_file}")
    if result.returncode != 0 or not os.path.isfile(aiger_file):
        raise ProofError(f"mutant {name}: yosys failed ({result.returncode}), see {log_file}")

    with open(aiger_file, "rb") as stream:
        header = stream.readline().decode().split()
    if len(header) < 6 or header[0] != "aig":
        raise ProofError(f"mutant {name}: {aiger_file} has no AIGER header")
    inputs, latches, outputs = int(header[2]), int(header[3]), int(header[4])
    if outputs != 1 or latches == 0:
        raise ProofError(f"mutant {name}: miter has {outputs} outputs and {latches} registers")
    return aiger_file, f"{inputs} inputs, {latches} registers, {header[5]} AND gates"


# Each engine's last word: proved, failed, or anything else (undecided).
ENGINES = {
    "pdr": {
        "command": "pdr -T {seconds}",
        "proved": r"^Property proved\.",
        "failed": r"was asserted in frame|^Property DISPROVED",
    },
    "dprove": {
        "command": "dprove -T {seconds}",
        "proved": r"^Networks are equivalent\.",
        "failed": r"^Networks are (not equivalent|NOT EQUIVALENT)",
    },
}


def run_engine(name, engine, aiger_file, folder, seconds):
    setting = ENGINES[engine]
    log_file = os.path.join(folder, f"abc_{engine}.log")
    script = f"read_aiger {aiger_file}; print_stats; " + setting["command"].format(seconds=seconds)
    start = time.monotonic()
    try:
        result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True,
                                timeout=seconds + 60)
        text = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired:
        text = ""
        status = "timeout"
    elapsed = time.monotonic() - start
    with open(log_file, "w") as stream:
        stream.write(text)

    if status == "timeout":
        return "timed out", elapsed, log_file
    if status != 0:
        return f"abc exit {status}", elapsed, log_file
    proved = re.search(setting["proved"], text, re.MULTILINE)
    failed = re.search(r"^.*(?:" + setting["failed"] + r").*$", text, re.MULTILINE)
    if proved and not failed:
        return "proved", elapsed, log_file
    if failed and not proved:
        return "not equivalent (" + failed.group(0).strip() + ")", elapsed, log_file
    return "undecided", elapsed, log_file


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def prove(name, mask_record, build, seconds, engines):
    mutation = MUTATIONS[name]
    label = name if mask_record == mutation["mask_record"] else f"{name}_unmasked"
    folder = os.path.join(build, label)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    patch_file, line = make_patch(name, mutation, folder)
    mutant_file = apply_patch(name, patch_file, folder)
    condition = "record fields masked while record_valid is low" if mask_record \
        else "every output in every cycle"
    print(f"mutant {label}: {WALKER} line {line}, {mutation['change']}")
    print(f"mutant {label}: zero start, reset free, {condition}")

    start = time.monotonic()
    aiger_file, size = build_miter(name, mutant_file, mask_record, folder, seconds)
    print(f"mutant {label}: miter of {size} ({time.monotonic() - start:.0f} s)")

    verdicts = []
    for engine in engines:
        verdict, elapsed, log_file = run_engine(name, engine, aiger_file, folder, seconds)
        print(f"mutant {label}: {engine} {verdict} in {elapsed:.1f} s, see {log_file}")
        verdicts.append(verdict)
    return all(verdict == "proved" for verdict in verdicts)


def main():
    parser = argparse.ArgumentParser(description="Proves the walker's surviving mutants equivalent.")
    parser.add_argument("--mutant", action="append", choices=sorted(MUTATIONS),
                        help="mutation to prove, repeatable (default: 91 and 110)")
    parser.add_argument("--unmasked", action="store_true",
                        help="compare the record fields in every cycle, for every mutant")
    parser.add_argument("--engine", action="append", choices=sorted(ENGINES),
                        help="ABC engine, repeatable (default: pdr and dprove, both must prove)")
    parser.add_argument("--seconds", type=int, default=600, help="time limit of each step")
    parser.add_argument("--out", default="build/prove_mutants", help="build folder")
    arguments = parser.parse_args()

    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    for tool in ("yosys", "yosys-abc", "patch"):
        if shutil.which(tool) is None:
            print(f"prove_mutants: FAIL ({tool} not found)")
            return 1

    names = arguments.mutant or DRAWN
    engines = arguments.engine or ["pdr", "dprove"]
    failed = []
    for name in names:
        mask_record = MUTATIONS[name]["mask_record"] and not arguments.unmasked
        try:
            if not prove(name, mask_record, arguments.out, arguments.seconds, engines):
                failed.append(name)
        except ProofError as error:
            print(f"prove_mutants: {error}")
            failed.append(name)

    if failed:
        print(f"prove_mutants: FAIL (not proved: {', '.join(failed)})")
        return 1
    print(f"prove_mutants: PASS ({', '.join(names)} proved by {' and '.join(engines)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
