#!/usr/bin/env python3
# =============================================================================
# scan_flush.py    Scan shift flush of the gate-level netlist
# =============================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[1]
DEFAULT_OUT = REPOSITORY / "build" / "scan_flush"

SHIFT_PERIOD_NS = 40
SAMPLE_OFFSET_NS = 5
CLOCK_TO_Q_NS = 0.1
SEED_PATTERN = "001101"
COMPARED_BITS = 64
LENGTH_MARGIN = 64

HELD_HIGH = ("rst_n", "presetn", "scan_en", "scan_mode")
SHIFT_CLOCKS = ("clk", "pclk")


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Kit models
# -----------------------------------------------------------------------------

def kit_paths():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    cells = Path(root) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "verilog"
    srams = Path(root) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    for path in (cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v", srams):
        if not path.exists():
            raise CheckError(f"kit model {path} not found")
    return cells, srams


def read_cell_library(path):
    """Pin directions and kind of every cell in the kit's model file."""
    text = path.read_text()
    library = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        name, body = match.group(1), match.group(3)
        pins = {}
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            for pin in names.split(","):
                pins[pin.strip()] = direction
        library[name] = {
            "pins": pins,
            "sequential": "ihp_dff" in body,
            "scan": "SCD" in pins,
        }
    if not library:
        raise CheckError(f"no cell modules found in {path}")
    return library


# The kit's flops update Q in the same time step as their clock, and behind a
# zero-delay clock tree a later flop then samples the new value. Every Q and
# Q_N of a sequential cell is given a small delay to keep shift order.
def write_delayed_cells(source, target):
    text, count = re.subn(r"^(\s*)buf \((Q|Q_N), ", rf"\1buf #({CLOCK_TO_Q_NS}) (\2, ",
                          source.read_text(), flags=re.M)
    if count == 0:
        raise CheckError(f"no flop outputs found to delay in {source}")
    target.write_text(text)


# -----------------------------------------------------------------------------
# Netlist parsing
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.X | re.S)


def tokenize(text):
    tokens = []
    position = 0
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"netlist line {line}: cannot parse {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append((kind, match.group(), match.start(), match.end()))
        position = match.end()
    return tokens


class Netlist:
    def __init__(self, text):
        self.text = text
        self.tokens = tokenize(text)
        self.index = 0
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.alias = {}
        self.parse()

    # Tokens
    def peek(self, offset=0):
        if self.index + offset >= len(self.tokens):
            raise CheckError("netlist ends early")
        return self.tokens[self.index + offset][1]

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise CheckError("netlist ends early")
        token = self.tokens[self.index]
        if expected is not None and token[1] != expected:
            line = self.text.count("\n", 0, token[2]) + 1
            raise CheckError(f"netlist line {line}: expected '{expected}', found '{token[1]}'")
        self.index += 1
        return token

    # Structure
    def parse(self):
        while self.index < len(self.tokens) and self.peek() != "module":
            self.index += 1
        self.take("module")
        self.top = self.take()[1]
        while self.take()[1] != ";":
            pass
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire"):
                self.parse_declaration()
            elif keyword == "assign":
                self.parse_assign()
            else:
                self.parse_instance()
        if any(token[1] == "module" for token in self.tokens[self.index:]):
            raise CheckError("netlist holds more than one module, a flat netlist is expected")

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def parse_declaration(self):
        direction = self.take()[1]
        bounds = self.parse_range()
        while True:
            name = self.take()[1]
            if direction != "wire":
                self.ports[name] = direction
                self.widths[name] = bounds
            if self.take()[1] == ";":
                break

    def parse_reference(self):
        """One net, a constant, a concatenation or nothing; returns bit names."""
        value = self.peek()
        kind = self.tokens[self.index][0]
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.parse_reference())
                if self.take()[1] == "}":
                    return bits
        if kind == "constant":
            self.take()
            return [None]
        if kind not in ("name", "escaped"):
            return []
        self.take()
        if self.peek() == "[":
            self.take("[")
            high = self.take()[1]
            if self.peek() == ":":
                self.take(":")
                low = self.take()[1]
                self.take("]")
                step = -1 if int(high) >= int(low) else 1
                return [f"{value}[{bit}]" for bit in range(int(high), int(low) + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return [value]

    def parse_assign(self):
        self.take("assign")
        left = self.parse_reference()
        self.take("=")
        right = self.parse_reference()
        self.take(";")
        if len(left) != len(right):
            raise CheckError(f"assign of {len(right)} bits to {len(left)} bits")
        for target, source in zip(left, right):
            if target is not None and source is not None:
                self.join(target, source)

    def parse_instance(self):
        cell = self.take()[1]
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                value = self.take()[1]
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
        name = self.take()[1]
        self.take("(")
        pins = {}
        spans = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            self.peek()
            start = self.tokens[self.index][2]
            bits = self.parse_reference()
            close = self.take(")")
            spans[pin] = (start, close[2])
            pins[pin] = bits[0] if len(bits) == 1 else None
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise CheckError(f"instance {name} appears twice")
        self.instances[name] = {"cell": cell, "pins": pins, "spans": spans}

    # Nets joined by assign
    def find(self, net):
        root = net
        while root in self.alias:
            root = self.alias[root]
        while net != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def port_bits(self, name):
        bounds = self.widths.get(name)
        if bounds is None:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------

def is_buffer(cell):
    return cell.startswith("sg13g2_buf_") or cell.startswith("sg13g2_dlygate")


def is_inverter(cell):
    return cell.startswith("sg13g2_inv_")


def is_and2(cell):
    return cell.startswith("sg13g2_and2_")


class Tracer:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.loads = {}
        self.output_ports = {}
        for name, instance in netlist.instances.items():
            pins = library.get(instance["cell"], {"pins": {}})["pins"]
            for pin, net in instance["pins"].items():
                if net is not None and pins.get(pin) == "input":
                    self.loads.setdefault(netlist.find(net), []).append((name, pin))
        for port, direction in netlist.ports.items():
            if direction == "output":
                for bit in netlist.port_bits(port):
                    self.output_ports.setdefault(netlist.find(bit), []).append(bit)
        self.enable_nets = self.buffer_tree(netlist.find("scan_en"))

    def net(self, instance, pin):
        net = self.netlist.instances[instance]["pins"].get(pin)
        return None if net is None else self.netlist.find(net)

    def buffer_tree(self, root):
        nets = {root}
        pending = [root]
        while pending:
            for instance, pin in self.loads.get(pending.pop(), []):
                if is_buffer(self.netlist.instances[instance]["cell"]) and pin == "A":
                    output = self.net(instance, "X")
                    if output is not None and output not in nets:
                        nets.add(output)
                        pending.append(output)
        return nets

    def is_scan_flop(self, instance):
        return self.library.get(self.netlist.instances[instance]["cell"], {}).get("scan", False)

    # Everything that a net reaches through buffers, inverters and the scan
    # enable gates: scan data pins and scan output ports, with polarity
    def reach(self, starts):
        terminals = {}
        visited = set()
        pending = [start for start in starts if start[0] is not None]
        while pending:
            net, inverted = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for port in self.output_ports.get(net, []):
                terminals.setdefault(port, set()).add(inverted)
            for instance, pin in self.loads.get(net, []):
                cell = self.netlist.instances[instance]["cell"]
                if pin == "SCD" and self.is_scan_flop(instance):
                    terminals.setdefault(instance, set()).add(inverted)
                elif is_buffer(cell) and pin == "A":
                    pending.append((self.net(instance, "X"), inverted))
                elif is_inverter(cell) and pin == "A":
                    pending.append((self.net(instance, "Y"), not inverted))
                elif is_and2(cell) and pin in ("A", "B"):
                    other = self.net(instance, "B" if pin == "A" else "A")
                    if other in self.enable_nets:
                        pending.append((self.net(instance, "X"), inverted))
        return {target: polarity for target, polarity in terminals.items()
                if target.startswith("scan_out[") or target in self.netlist.instances}

    def trace(self, index):
        """Flops from scan_in[index] to scan_out[index], or a reason for a break."""
        flops = []
        inverted = False
        seen = set()
        starts = [(self.netlist.find(f"scan_in[{index}]"), False)]
        while True:
            reached = self.reach(starts)
            where = f"after {plain_name(flops[-1])}" if flops else "at scan_in"
            if not reached:
                return flops, inverted, f"chain ends {where}, reaching no scan data pin or scan_out"
            if len(reached) > 1:
                names = ", ".join(plain_name(name) for name in sorted(reached)[:3])
                return flops, inverted, f"chain forks {where} into {len(reached)} loads ({names})"
            target, polarity = next(iter(reached.items()))
            if len(polarity) > 1:
                return flops, inverted, f"{plain_name(target)} is reached {where} in both polarities"
            inverted = next(iter(polarity))
            if target.startswith("scan_out["):
                if target != f"scan_out[{index}]":
                    return flops, inverted, f"chain leaves on {target}"
                return flops, inverted, None
            if target in seen:
                return flops, inverted, f"chain loops back to {plain_name(target)}"
            seen.add(target)
            flops.append(target)
            starts = [(self.net(target, "Q"), inverted), (self.net(target, "Q_N"), not inverted)]


# -----------------------------------------------------------------------------
# Chain report
# -----------------------------------------------------------------------------

REPORT_ROW = re.compile(r"^(\d+)\s+(\w+)\s+(\d+)\s+(\S+) \.\.\. (\S+)$")


def read_report(path):
    lines = [line.rstrip() for line in Path(path).read_text().splitlines() if line.strip()]
    if not lines or lines[0].split()[:3] != ["chain", "clock", "flops"]:
        raise CheckError(f"{path}: header line not found")
    chains = {}
    for line in lines[1:]:
        match = REPORT_ROW.match(line)
        if not match:
            raise CheckError(f"{path}: cannot parse '{line}'")
        chains[int(match.group(1))] = {
            "clock": match.group(2),
            "length": int(match.group(3)),
            "first": match.group(4),
            "last": match.group(5),
        }
    if not chains:
        raise CheckError(f"{path}: no chains listed")
    return chains


def plain_name(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

def write_testbench(netlist, chain_count, cycles, patterns_path, results_path, target):
    connections = []
    for port, direction in netlist.ports.items():
        if port in SHIFT_CLOCKS:
            connections.append(f".{port}(shift_clock)")
        elif port in HELD_HIGH:
            connections.append(f".{port}(1'b1)")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            width = netlist.widths[port]
            bits = 1 if width is None else abs(width[0] - width[1]) + 1
            connections.append(f".{port}({bits}'d0)")
    joined = ",\n        ".join(connections)
    half = SHIFT_PERIOD_NS // 2
    target.write_text(f"""`timescale 1ns/10ps

module scan_flush_tb;

    reg                    shift_clock = 1'b0;
    reg  [{chain_count - 1}:0]   scan_in = {chain_count}'d0;
    wire [{chain_count - 1}:0]   scan_out;
    reg  [{chain_count - 1}:0]   pattern [0:{cycles - 1}];
    integer                results;
    integer                cycle;

    {netlist.top} dut (
        {joined}
    );

    always #{half} shift_clock = ~shift_clock;

    initial begin
        $readmemb("{patterns_path}", pattern);
        results = $fopen("{results_path}", "w");
        #{SAMPLE_OFFSET_NS};
        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
            $fwrite(results, "%0d %b\\n", cycle, scan_out);
            scan_in = pattern[cycle];
            #{SHIFT_PERIOD_NS};
        end
        $fwrite(results, "end %0d\\n", {cycles});
        $fclose(results);
        $finish;
    end

endmodule
""")


def make_patterns(chain_count, cycles):
    patterns = []
    for chain in range(chain_count):
        generator = random.Random(1000 + chain)
        bits = SEED_PATTERN + "".join(generator.choice("01") for _ in range(cycles - len(SEED_PATTERN)))
        patterns.append(bits[:cycles])
    return patterns


def read_results(path, chain_count, cycles):
    if not path.exists():
        raise CheckError(f"simulation wrote no results to {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != f"end {cycles}":
        raise CheckError("simulation results are truncated")
    if len(lines) != cycles + 1:
        raise CheckError(f"simulation results hold {len(lines) - 1} cycles, {cycles} expected")
    outputs = [[] for _ in range(chain_count)]
    for cycle, line in enumerate(lines[:-1]):
        fields = line.split()
        if len(fields) != 2 or fields[0] != str(cycle) or len(fields[1]) != chain_count \
                or set(fields[1].lower()) - set("01xz"):
            raise CheckError(f"cannot parse simulation line '{line}'")
        for chain in range(chain_count):
            outputs[chain].append(fields[1][chain_count - 1 - chain].lower())
    return ["".join(bits) for bits in outputs]


def measured_delay(pattern, output, inverted):
    expected = pattern.translate(str.maketrans("01", "10")) if inverted else pattern
    for delay in range(0, len(pattern) - COMPARED_BITS + 1):
        if output[delay:] == expected[:len(pattern) - delay]:
            return delay
    return None


# -----------------------------------------------------------------------------
# Tool runs
# -----------------------------------------------------------------------------

def run_tool(command, log, limit, cwd):
    start = time.monotonic()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    cwd=cwd, timeout=limit)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {limit} s (log {log})")
    seconds = time.monotonic() - start
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode} (log {log})")
    return seconds


# -----------------------------------------------------------------------------
# Fault insertion
# -----------------------------------------------------------------------------

# Bypass feeds one flop's scan data from the net that feeds its predecessor,
# so the chain is one flop short. Cut ties the scan data pin low.
def insert_fault(netlist, tracer, mode, chain, target):
    flops, _, broken = tracer.trace(chain)
    if broken or len(flops) < 3:
        raise CheckError(f"chain {chain} cannot take a fault: {broken or 'too short'}")
    middle = len(flops) // 2
    victim = netlist.instances[flops[middle]]
    start, end = victim["spans"]["SCD"]
    if mode == "bypass":
        before, after = netlist.instances[flops[middle - 1]]["spans"]["SCD"]
        replacement = netlist.text[before:after]
    else:
        replacement = "1'b0"
    target.write_text(netlist.text[:start] + replacement + netlist.text[end:])
    return f"{mode} of SCD on {plain_name(flops[middle])} (flop {middle + 1} of chain {chain}), now '{replacement.strip()}'"


# -----------------------------------------------------------------------------
# Flush
# -----------------------------------------------------------------------------

def flush(arguments):
    out = Path(arguments.out).absolute()
    netlist_path = Path(arguments.netlist)
    if not netlist_path.is_file():
        raise CheckError(f"netlist {netlist_path} not found")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    cells, srams = kit_paths()
    library = read_cell_library(cells / "sg13g2_stdcell.v")
    report = read_report(arguments.report) if arguments.report else None
    out.mkdir(parents=True, exist_ok=True)

    # Netlist
    start = time.monotonic()
    netlist = Netlist(netlist_path.read_text())
    for port in ("scan_in", "scan_out") + HELD_HIGH + SHIFT_CLOCKS:
        if port not in netlist.ports:
            raise CheckError(f"port {port} is missing from {netlist.top}")
    tracer = Tracer(netlist, library)
    print(f"netlist: {netlist_path}, {len(netlist.instances)} instances, "
          f"read in {time.monotonic() - start:.1f} s")

    if arguments.fault:
        faulty = out / f"fault_{arguments.fault}" / "netlist.v"
        faulty.parent.mkdir(parents=True, exist_ok=True)
        print("fault:", insert_fault(netlist, tracer, arguments.fault, arguments.fault_chain, faulty))
        out = faulty.parent
        netlist_path = faulty
        netlist = Netlist(faulty.read_text())
        tracer = Tracer(netlist, library)

    chain_count = len(netlist.port_bits("scan_in"))
    if len(netlist.port_bits("scan_out")) != chain_count:
        raise CheckError("scan_in and scan_out differ in width")
    failures = []
    if report is not None and sorted(report) != list(range(chain_count)):
        failures.append(f"report lists chains {sorted(report)}, netlist has {chain_count}")

    # Trace
    traces = [tracer.trace(index) for index in range(chain_count)]
    chained = {flop for flops, _, _ in traces for flop in flops}
    scan_flops = [name for name, instance in netlist.instances.items() if tracer.is_scan_flop(name)]
    plain_flops = [name for name, instance in netlist.instances.items()
                   if library.get(instance["cell"], {}).get("sequential")
                   and not library[instance["cell"]]["scan"]]
    unknown = sorted({instance["cell"] for instance in netlist.instances.values()
                      if instance["cell"] not in library and not instance["cell"].startswith("RM_IHPSG13_")})
    if unknown:
        raise CheckError(f"cells without a kit model: {', '.join(unknown[:5])}")
    unchained = [name for name in scan_flops if name not in chained]
    if unchained:
        failures.append(f"{len(unchained)} scan flops on no chain (first {plain_name(unchained[0])})")
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops without scan (first {plain_name(plain_flops[0])})")

    lengths = [len(flops) for flops, _, broken in traces if not broken]
    if report is not None:
        lengths += [row["length"] for row in report.values()]
    longest = max(lengths) if any(lengths) else len(scan_flops)
    cycles = longest + COMPARED_BITS + LENGTH_MARGIN

    # Testbench
    patterns = make_patterns(chain_count, cycles)
    patterns_path = out / "patterns.txt"
    results_path = out / "results.txt"
    if results_path.exists():
        results_path.unlink()
    patterns_path.write_text("".join(
        "".join(patterns[chain][cycle] for chain in reversed(range(chain_count))) + "\n"
        for cycle in range(cycles)))
    write_testbench(netlist, chain_count, cycles, patterns_path, results_path, out / "scan_flush_tb.v")
    write_delayed_cells(cells / "sg13g2_stdcell.v", out / "sg13g2_stdcell_delayed.v")

    macros = sorted({instance["cell"] for instance in netlist.instances.values()
                     if instance["cell"].startswith("RM_IHPSG13_")})
    models = [srams / f"{macro}.v" for macro in macros]
    for model in models:
        if not model.exists():
            raise CheckError(f"no kit model for {model.stem}")
    models += sorted(srams.glob("*_core_*.v"))

    # Compile and run
    compile_seconds = run_tool(
        ["iverilog", "-g2005", "-DFUNCTIONAL", "-s", "scan_flush_tb", "-o", str(out / "scan_flush.vvp"),
         str(out / "scan_flush_tb.v"), str(netlist_path.absolute()), str(out / "sg13g2_stdcell_delayed.v"),
         str(cells / "sg13g2_udp.v")] + [str(model) for model in models],
        out / "compile.log", arguments.timeout, out)

    # Icarus before version 13 leaves the delayed nets of the kit's timing
    # checks undriven, and every flop then holds X.
    if "will not be driven" in (out / "compile.log").read_text():
        raise CheckError("the simulator leaves the cell models' delayed nets undriven (log compile.log)")
    run_seconds = run_tool(["vvp", "-n", str(out / "scan_flush.vvp")],
                           out / "run.log", arguments.timeout, out)
    print(f"simulation: {cycles} shift cycles at {SHIFT_PERIOD_NS} ns, "
          f"compile {compile_seconds:.0f} s, run {run_seconds:.0f} s")
    outputs = read_results(results_path, chain_count, cycles)

    # Compare
    print(f"{'chain':<6} {'clock':<6} {'traced':>7} {'report':>7} {'flushed':>8} "
          f"{'polarity':<9} result")
    for index, (flops, inverted, broken) in enumerate(traces):
        row = report.get(index) if report else None
        problems = []
        if broken:
            problems.append(broken)
            expected = row["length"] if row else None
        else:
            expected = len(flops)
            if expected == 0:
                problems.append("chain holds no flops")
        if row:
            if row["length"] != expected:
                problems.append(f"report gives {row['length']} flops")
            if not broken and flops and (plain_name(flops[0]) != plain_name(row["first"])
                                         or plain_name(flops[-1]) != plain_name(row["last"])):
                problems.append("first or last flop differs from the report")
        output = outputs[index]
        delay = measured_delay(patterns[index], output, inverted)
        if delay is None and broken:
            delay = measured_delay(patterns[index], output, not inverted)
            if delay is not None:
                inverted = not inverted
        if delay is None:
            problems.append("scan_out matches the pattern at no delay")
        elif delay != expected:
            problems.append(f"scan_out follows scan_in by {delay} cycles")
        if expected is not None and set(output[expected:]) & set("xz"):
            problems.append(f"X or Z on scan_out after {expected} cycles")
        clock = row["clock"] if row else "-"
        print(f"{index:<6} {clock:<6} {len(flops) if not broken else '-':>7} "
              f"{row['length'] if row else '-':>7} {delay if delay is not None else '-':>8} "
              f"{'inverted' if inverted else 'true':<9} {'FAIL' if problems else 'PASS'}")
        for problem in problems:
            failures.append(f"chain {index}: {problem}")

    if report is None:
        print("report: not given, chain lengths come from the netlist alone")
    return failures, len(chained), chain_count


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", help="flat gate-level netlist of monoceros_rast")
    parser.add_argument("--report", help="scan chain report of the flow (scan_chains.rpt)")
    parser.add_argument("--out", default=str(DEFAULT_OUT), help="build folder")
    parser.add_argument("--timeout", type=int, default=900, help="limit for each tool run, in seconds")
    parser.add_argument("--fault", choices=("bypass", "cut"), help="break one chain of a copy first")
    parser.add_argument("--fault-chain", type=int, default=3, help="chain that the fault breaks")
    arguments = parser.parse_args()

    try:
        failures, flops, chains = flush(arguments)
    except CheckError as error:
        print(f"FAIL scan_flush: {error}")
        return 1
    except (OSError, ValueError, RecursionError) as error:
        print(f"FAIL scan_flush: {type(error).__name__}: {error}")
        return 1
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL scan_flush: {len(failures)} problems")
        return 1
    print(f"PASS scan_flush: {chains} chains, {flops} flops flushed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
