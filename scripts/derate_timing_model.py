#!/usr/bin/env python3
# ==============================================================================
# derate_timing_model.py    Timing models with the OCV margins of their inputs
# ==============================================================================
"""Writes a copy of each corner's Liberty model whose input constraints carry
the block's 5% OCV derates.

``write_timing_model`` ignores ``set_timing_derate``. A model's output arcs
are delays, which the chip's own derate scales, but its input setup and hold
arcs are constraints, which no derate reaches, so they come out optimistic by
about 5% of the data path and the clock latency inside the block.

For each corner this script times the flat netlist of the views twice, with
the derates of ``constraints/func.sdc`` and without them, in the flat
sessions of ``scripts/check_timing_model.tcl``. For each input it takes the
worst setup and hold slack of both, and the loss that the derates cause. The
port budgets count from the mean clock arrival, which the derates move as
well, so the chip's budgets already carry that share: the margin added to
every value of the input's setup or hold constraint tables is the loss less
that shift of the arc's clock, never below zero. A reset input, which a bound
without clock latency holds, takes its whole loss. The result is ``monoceros_rast_CORNER_ocv.lib`` beside the
model, a generated file. ``make check-timing-model`` judges it against the
flat netlist on its own.

It fails when a session fails, when a port is missing from a session or
from the model, when an input that loses slack has no constraint arc of
that kind, or when a values line does not parse.
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"derate_timing_model: {message}", file=sys.stderr)
    sys.exit(1)


def flat_slacks(corner, ocv, build, views, out, sta, threads):
    """Runs one flat session; returns {port: (direction, kind, setup, hold)}."""
    path = out / corner / f"flat_{'ocv' if ocv else 'nominal'}.tsv"
    path.parent.mkdir(parents=True, exist_ok=True)
    if path.exists():
        path.unlink()
    env = dict(os.environ, MODEL_SESSION="flat", MODEL_CORNER=corner,
               MODEL_SESSION_OUT=str(path), MODEL_OCV="1" if ocv else "0",
               MODEL_BUILD=str(build), MODEL_VIEWS=str(views))
    log = path.with_suffix(".log")
    with open(log, "w") as stream:
        result = subprocess.run([sta, "-no_init", "-no_splash", "-threads", str(threads), "-exit",
                                 "scripts/check_timing_model.tcl"],
                                env=env, stdout=stream, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0 or not path.exists():
        fail(f"{corner} flat session (OCV {'on' if ocv else 'off'}) failed, see {log}")
    ports = {}
    offsets = {}
    complete = False
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "port":
            if len(fields) != 6:
                fail(f"{path}: unparsed line: {line}")
            _, name, direction, kind, setup, hold = fields
            ports[name] = (direction, kind, value(setup, path), value(hold, path))
        elif fields[0] == "offset":
            if len(fields) != 5:
                fail(f"{path}: unparsed line: {line}")
            offsets[fields[1]] = (value(fields[2], path), value(fields[3], path))
        elif fields[0] == "end":
            complete = True
        else:
            fail(f"{path}: unparsed line: {line}")
    if not complete or not ports or not offsets:
        fail(f"{path} is incomplete")
    return ports, offsets


def value(text, path):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{path}: unparsed slack {text}")


def losses(nominal, derated):
    """{input: {'setup': ns, 'hold': ns, 'bounded': bool}}, the slack that
    the derates take"""
    found = {}
    for name, (direction, kind, setup, hold) in derated.items():
        if name not in nominal:
            fail(f"port {name} is missing from the session without derates")
        if direction != "input" or kind == "clock":
            continue
        _, _, nominal_setup, nominal_hold = nominal[name]
        loss = {}
        for check, late, early in (("setup", nominal_setup, setup), ("hold", nominal_hold, hold)):
            if late is None or early is None:
                loss[check] = 0.0
            else:
                loss[check] = late - early
        loss["bounded"] = kind == "bounded"
        found[name] = loss
    return found


NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def budget_shift(nominal_offsets, derated_offsets):
    """{clock: {'setup': ns, 'hold': ns}}: the port budgets count from the
    mean clock arrival, which the derates move too (late arrival later,
    early arrival earlier). That share of the loss reaches the chip through
    its own budgets, not through the model."""
    shift = {}
    for clock, (late, early) in derated_offsets.items():
        if clock not in nominal_offsets:
            fail(f"clock {clock} has no arrival without derates")
        nominal_late, nominal_early = nominal_offsets[clock]
        shift[clock] = {"setup": late - nominal_late, "hold": nominal_early - early}
    return shift


def patch(source, target, corner, losses_by_port, shift):
    """Adds each input's margin to its constraint tables in the model: the
    loss less the budget shift of the arc's clock, never below zero; a reset
    input, which a bound without clock latency holds, takes its whole loss."""
    lines = source.read_text().splitlines()
    out = []
    pin = None
    kind = None
    in_constraint = False
    margins = losses_by_port
    patched = {name: set() for name in margins}
    related = None
    applied = {name: {"setup": 0.0, "hold": 0.0} for name in margins}
    library = re.compile(r'^(\s*library\()"?([^")]+)"?(\).*)$')
    for line in lines:
        match = library.match(line)
        if match and not out:
            out.append(f"/* Generated by scripts/derate_timing_model.py from {source.name}: */")
            out.append("/* input setup and hold constraints carry the 5% OCV derates. */")
            line = f'{match.group(1)}"{match.group(2)}_ocv"{match.group(3)}'
        match = re.match(r'^\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
            kind = None
        match = re.match(r'^\s*related_pin\s*:\s*"([^"]+)"\s*;', line)
        if match:
            related = match.group(1)
        match = re.match(r"^\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            kind = {"setup_rising": "setup", "hold_rising": "hold"}.get(match.group(1))
        if re.match(r"^\s*(rise|fall)_constraint\(", line):
            in_constraint = True
        if in_constraint and "values(" in line and pin in margins and kind:
            margin = margins[pin][kind]
            if not margins[pin]["bounded"]:
                if related not in shift:
                    fail(f"{source}: {pin} has an arc to {related}, a clock without arrival")
                margin -= shift[related][kind]
            margin = max(0.0, margin)
            applied[pin][kind] = max(applied[pin][kind], margin)
            head, _, tail = line.partition("values(")
            body, closing, rest = tail.rpartition(")")
            if not closing or not NUMBER.search(body):
                fail(f"{source}: unparsed values line of {pin}: {line}")
            body = NUMBER.sub(lambda number: f"{float(number.group(0)) + margin:.5f}", body)
            line = f"{head}values({body}){rest}"
            patched[pin].add(kind)
        if in_constraint and line.strip() == "}":
            in_constraint = False
        out.append(line)
    for name, margin in margins.items():
        for check in ("setup", "hold"):
            if margin[check] > 0.001 and check not in patched[name]:
                fail(f"{corner}: input {name} loses {margin[check]:.3f} ns of {check} "
                     f"but the model has no {check} constraint for it")
    target.write_text("\n".join(out) + "\n")
    return applied


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", type=Path, default=Path("build/flow"))
    parser.add_argument("--views", type=Path)
    parser.add_argument("--out", type=Path, default=Path("build/integration/derate"))
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    views = args.views or args.build / "views"

    for corner in args.corners:
        model = views / f"monoceros_rast_{corner}.lib"
        if not model.is_file():
            fail(f"{model} does not exist")
        derated, derated_offsets = flat_slacks(corner, True, args.build, views, args.out,
                                               args.sta, args.threads)
        nominal, nominal_offsets = flat_slacks(corner, False, args.build, views, args.out,
                                               args.sta, args.threads)
        target = views / f"monoceros_rast_{corner}_ocv.lib"
        applied = patch(model, target, corner, losses(nominal, derated),
                        budget_shift(nominal_offsets, derated_offsets))
        worst = {check: max(applied.items(), key=lambda item: item[1][check]) for check in ("setup", "hold")}
        print(f"{corner}: {target} written; largest margins setup {worst['setup'][1]['setup']:.3f} ns "
              f"({worst['setup'][0]}), hold {worst['hold'][1]['hold']:.3f} ns ({worst['hold'][0]})")


if __name__ == "__main__":
    main()
