#!/usr/bin/env python3
# =============================================================================
# prove_mutants.py    Equivalence proofs of surviving mutants
# =============================================================================

import argparse
import difflib
import os
import re
import shutil
import subprocess
import sys
import time

# Modules under proof, each in its own miter. Edge clocking samples clk as
# an input at every step, so a reset may also pulse between clock edges. The
# link needs it, since mutant 14 can differ only where the core reset rises
# between two edges.
DESIGNS = {
    "walker": {
        "file": "rtl/rast_lane_walker.sv",
        "module": "rast_lane_walker",
        "support": [],
        "miter": "scripts/prove_mutants_miter.sv",
        "clocking": "cycle",
    },
    "link": {
        "file": "rtl/rast_mbist_link.sv",
        "module": "rast_mbist_link",
        "support": ["rtl/rast_reset_sync.sv"],
        "miter": "scripts/prove_mutants_link_miter.sv",
        "clocking": "edge",
    },
}

# The link miter copies these parts of the link's surroundings, so each must
# still stand once in the RTL as copied.
SURROUNDINGS = [
    ("clear_request", "rtl/rast_mbist.sv", [
        "    always_ff @(posedge sequence_clk or negedge rst_n) begin",
        "        if (!rst_n) begin",
        "            operation_enable <= 1'b0;",
        "            operation_read   <= 1'b0;",
        "            operation_write  <= 1'b0;",
        "            clear_request    <= 1'b0;",
    ]),
    ("clear_restart", "rtl/rast_lane.sv", [
        "    always_ff @(posedge clk or negedge rst_n) begin",
        "        if (!rst_n) begin",
        "            clear_restart <= 1'b0;",
        "        end else begin",
        "            clear_restart <= clear;",
        "        end",
        "    end",
    ]),
    ("core reset", "rtl/monoceros_rast.sv", [
        "    rast_reset_sync u_core_reset_sync (",
        "        .clk         (clk),",
        "        .rst_async_n (rst_n),",
        "        .scan_mode   (scan_mode),",
        "        .rst_sync_n  (core_rst_n)",
        "    );",
    ]),
]


class ProofError(Exception):
    pass


# -----------------------------------------------------------------------------
# Mutations
# -----------------------------------------------------------------------------

# Each mutation replaces one block of lines, which must occur exactly once in
# its design's file. The mutant numbers are those of the sign-off draw. Yosys
# reads the constant 0 of mutant 91 as one signed bit, so its inverted bit 0
# is -1. The draw holds the reset of mutant 14's register inactive, written
# here as a block of its own without reset.
MUTATIONS = {
    "14": {
        "design": "link",
        "change": "lane_clear of lane 1's link is never reset",
        "from": [
            "    always_ff @(posedge clk or negedge rst_n) begin",
            "        if (!rst_n) begin",
            "            fail       <= 2'b00;",
            "            lane_clear <= 1'b0;",
            "        end else begin",
            "            fail       <= check_fail;",
            "            lane_clear <= clear_request;",
            "        end",
            "    end",
        ],
        "to": [
            "    always_ff @(posedge clk or negedge rst_n) begin",
            "        if (!rst_n) begin",
            "            fail       <= 2'b00;",
            "        end else begin",
            "            fail       <= check_fail;",
            "        end",
            "    end",
            "",
            "    always_ff @(posedge clk) begin",
            "        lane_clear <= clear_request;",
            "    end",
        ],
    },
    "91": {
        "design": "walker",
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
        "design": "walker",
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
        "design": "walker",
        "change": "first_cross: 'next_start_x < 0' becomes 'next_start_x < 1'",
        "mask_record": False,
        "from": [
            "            if (next_start_x < 16'sd0) begin",
        ],
        "to": [
            "            if (next_start_x < 16'sd1) begin",
        ],
    },
    # Not a drawn mutant: lane_clear high through the whole reset, which the
    # lane loads as the reset ends. The proof must fail.
    "wrong_reset": {
        "design": "link",
        "change": "lane_clear resets to 1",
        "from": [
            "            lane_clear <= 1'b0;",
        ],
        "to": [
            "            lane_clear <= 1'b1;",
        ],
    },
}

DRAWN = ["14", "91", "110"]


def find_block(file, block):
    with open(file) as stream:
        lines = stream.read().split("\n")
    starts = [index for index in range(len(lines) - len(block) + 1)
              if lines[index:index + len(block)] == block]
    return lines, starts


def make_patch(name, mutation, folder):
    file = DESIGNS[mutation["design"]]["file"]
    lines, starts = find_block(file, mutation["from"])
    if len(starts) != 1:
        raise ProofError(f"mutant {name}: its lines occur {len(starts)} times in {file}, not once")
    start = starts[0]
    mutated = lines[:start] + mutation["to"] + lines[start + len(mutation["from"]):]

    patch = "".join(difflib.unified_diff(
        [line + "\n" for line in lines], [line + "\n" for line in mutated],
        fromfile=f"a/{file}", tofile=f"b/{file}"))
    patch_file = os.path.join(folder, "mutant.patch")
    with open(patch_file, "w") as stream:
        stream.write(patch)
    return patch_file, start + 1


def apply_patch(name, mutation, patch_file, folder):
    # patch writes through no symbolic link, and build/ is one
    file = DESIGNS[mutation["design"]]["file"]
    mutant_file = os.path.join(os.path.realpath(folder), os.path.basename(file))
    result = subprocess.run(["patch", "--silent", "--output", mutant_file, file, patch_file],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise ProofError(f"mutant {name}: patch failed: {result.stdout}{result.stderr}")
    with open(file) as gold, open(mutant_file) as mutant:
        if gold.read() == mutant.read():
            raise ProofError(f"mutant {name}: the patched copy equals {file}")
    return mutant_file


def check_surroundings(name):
    for part, file, block in SURROUNDINGS:
        _, starts = find_block(file, block)
        if len(starts) != 1:
            raise ProofError(f"mutant {name}: the miter's {part} occurs {len(starts)} times "
                             f"in {file}, not once")


# -----------------------------------------------------------------------------
# Miter and engines
# -----------------------------------------------------------------------------

def build_miter(name, mutation, mutant_file, parameters, folder, seconds):
    design = DESIGNS[mutation["design"]]
    aiger_file = os.path.join(folder, "miter.aig")
    log_file = os.path.join(folder, "yosys.log")
    environment = dict(os.environ,
                       PROVE_DESIGN=mutation["design"],
                       PROVE_MODULE=design["module"],
                       PROVE_GOLD=design["file"],
                       PROVE_MUTANT=mutant_file,
                       PROVE_SUPPORT=" ".join(design["support"]),
                       PROVE_MITER=design["miter"],
                       PROVE_PARAMETERS=" ".join(f"{key} {value}" for key, value in parameters.items()),
                       PROVE_CLOCKING=design["clocking"],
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

def conditions(mutation, arguments):
    # Miter parameters, label suffix and the stated assumptions
    if mutation["design"] == "walker":
        mask_record = mutation["mask_record"] and not arguments.unmasked
        suffix = "_unmasked" if mask_record != mutation["mask_record"] else ""
        observed = "record fields masked while record_valid is low" if mask_record \
            else "every output in every cycle"
        return {"MASK_RECORD": int(mask_record)}, suffix, f"zero start, reset free, {observed}"

    # Scan mode hands rst_n to the core reset directly, so it can then rise
    # between two clock edges
    free_scan_mode = arguments.free_scan_mode
    suffix = "_free_scan_mode" if free_scan_mode else ""
    scan_mode = "scan_mode free" if free_scan_mode else "assumption scan_mode = 0"
    return ({"FREE_SCAN_MODE": int(free_scan_mode)}, suffix,
            f"zero start, clk and rst_n free, {scan_mode}, "
            "lane_clear seen through the lane's clear_restart, other outputs at every step")


def prove(name, arguments, engines):
    mutation = MUTATIONS[name]
    file = DESIGNS[mutation["design"]]["file"]
    parameters, suffix, condition = conditions(mutation, arguments)
    label = name + suffix
    folder = os.path.join(arguments.out, label)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    if mutation["design"] == "link":
        check_surroundings(name)
    patch_file, line = make_patch(name, mutation, folder)
    mutant_file = apply_patch(name, mutation, patch_file, folder)
    print(f"mutant {label}: {file} line {line}, {mutation['change']}")
    print(f"mutant {label}: {condition}")

    start = time.monotonic()
    aiger_file, size = build_miter(name, mutation, mutant_file, parameters, folder,
                                   arguments.seconds)
    print(f"mutant {label}: miter of {size} ({time.monotonic() - start:.0f} s)")

    verdicts = []
    for engine in engines:
        verdict, elapsed, log_file = run_engine(name, engine, aiger_file, folder, arguments.seconds)
        print(f"mutant {label}: {engine} {verdict} in {elapsed:.1f} s, see {log_file}")
        verdicts.append(verdict)
    return all(verdict == "proved" for verdict in verdicts)


def main():
    parser = argparse.ArgumentParser(description="Proves surviving mutants equivalent.")
    parser.add_argument("--mutant", action="append", choices=sorted(MUTATIONS),
                        help="mutation to prove, repeatable (default: 14, 91 and 110)")
    parser.add_argument("--unmasked", action="store_true",
                        help="compare the walker's record fields in every cycle")
    parser.add_argument("--free-scan-mode", action="store_true",
                        help="let scan_mode change at any step in the link's miter")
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
        try:
            if not prove(name, arguments, engines):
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
