#!/usr/bin/env python3
"""Shift patterns through every scan chain of a level's netlist and compare what leaves each chain."""

import argparse
import gzip
import json
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
MACRO_MODELS = [ROOT / "tb/models/fakeram7_256x256.sv", ROOT / "tb/models/fakeram7_64x256.sv"]
LIBERTY_GROUPS = ["AO", "OA", "INVBUF", "SIMPLE", "SEQ"]
FLAVOURS = ["R", "L", "SL"]
FLAVOUR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LANES = 8
LANE_CHAINS = 8
SEED = 20260101
TAIL = 64
THREADS = 3


class Failure(Exception):
    pass


# cell models

# Flops take an X or Z clock edge as unknown and keep their state only where it equals the new data.
# Their state starts at X because nothing initialises it.
SEQUENTIAL = [
    (r"DFFHQNx\d+", "QN", "D CLK", "posedge", "~D"),
    (r"DFFLQNx\d+", "QN", "D CLK", "negedge", "~D"),
    (r"DFFHQx\d+", "Q", "D CLK", "posedge", "D"),
    (r"DFFLQx\d+", "Q", "D CLK", "negedge", "D"),
    (r"SDFHx\d+", "QN", "D SE SI CLK", "posedge", "~(SE ? SI : D)"),
    (r"SDFLx\d+", "QN", "D SE SI CLK", "negedge", "~(SE ? SI : D)"),
]

# iverilog takes minutes over a netlist of many flops when a scan multiplexer is a net (constant propagation)
# or when thousands of flops wait on one clock net (event merging, before clock tree synthesis). So the data
# input is computed inside the process, and each flop takes its clock through a buffer of its own.
FLOP = """module {name} ({output}, {inputs});
  output reg {output};
  input {inputs};
  wire clock;
  buf (clock, CLK);
  always @({edge} clock)
    {output} <= (clock === 1'b{level}) ? {data} : (({output} === ({data})) ? {output} : 1'bx);
endmodule
"""

# SETN clears QN and wins over RESETN, as in the Liberty's clear_preset_var1.
ASYNC_FLOP = """module {name} (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK)
    if (RESETN === 1'b1 && SETN === 1'b1)
      QN <= (CLK === 1'b1) ? ~D : ((QN === ~D) ? QN : 1'bx);
  always @(RESETN or SETN)
    if (SETN === 1'b0)
      QN <= 1'b0;
    else if (RESETN === 1'b0)
      QN <= (SETN === 1'b1) ? 1'b1 : 1'bx;
    else if (SETN !== 1'b1)
      QN <= (QN === 1'b0) ? 1'b0 : 1'bx;
    else if (RESETN !== 1'b1)
      QN <= (QN === 1'b1) ? 1'b1 : 1'bx;
endmodule
"""

# The enable latch is open while CLK is low, so an X enable gives an X clock pulse.
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      open = ENA | SE;
    else if (CLK !== 1'b1)
      open = (open === (ENA | SE)) ? open : 1'bx;
  assign GCLK = CLK & open;
endmodule
"""

LATCH = """module {name} (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(CLK or D)
    if (CLK === 1'b{level})
      Q = D;
    else if (CLK !== 1'b{other})
      Q = (Q === D) ? Q : 1'bx;
endmodule
"""

TIE = "module {name} ({pin});\n  output {pin};\n  assign {pin} = 1'b{value};\nendmodule\n"

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(R|L|SL)$")
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def netlist_masters(paths):
    """Masters instantiated and modules defined in a set of Verilog files."""
    masters, defined = set(), set()
    for path in paths:
        with open(path) as text:
            for line in text:
                if line.startswith("module "):
                    defined.add(line.split()[1].split("(")[0])
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    masters.add(match.group(1))
    return masters, defined


def liberty_files():
    files = []
    for group in LIBERTY_GROUPS:
        for flavour in FLAVOURS:
            found = sorted((KIT / "lib/NLDM").glob(f"asap7sc7p5t_{group}_{FLAVOUR_NAMES[flavour]}_TT_nldm_*.lib*"))
            if not found:
                raise Failure(f"no TT Liberty for {group} {FLAVOUR_NAMES[flavour]} under {KIT}/lib/NLDM")
            files.append(found[-1])
    return files


def read_liberty(wanted):
    """Pin directions and output functions of the wanted cells."""
    cells = {}
    for path in liberty_files():
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as text:
            cell = pin = None
            for line in text:
                line = line.strip()
                if line.startswith("cell ("):
                    name = line[6:line.index(")")]
                    cell = cells.setdefault(name, {}) if name in wanted else None
                    pin = None
                elif cell is None:
                    continue
                elif line.startswith("pin ("):
                    pin = cell.setdefault(line[5:line.index(")")], {})
                elif pin is not None and line.startswith("direction :"):
                    pin["direction"] = line.split(":")[1].strip(" ;")
                elif pin is not None and line.startswith("function :"):
                    pin["function"] = line.split('"')[1]
    return cells


def verilog_function(function, cell):
    if not re.fullmatch(r"[A-Za-z0-9_ ()!*+^]+", function):
        raise Failure(f"cell {cell}: Liberty function '{function}' not understood")
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def sequential_model(name, base):
    for pattern, output, inputs, edge, data in SEQUENTIAL:
        if re.fullmatch(pattern, base):
            level = "1" if edge == "posedge" else "0"
            return FLOP.format(name=name, output=output, inputs=", ".join(inputs.split()), edge=edge, data=data,
                               level=level)
    if re.fullmatch(r"DFFASRHQNx\d+", base):
        return ASYNC_FLOP.format(name=name)
    if base.startswith("ICG"):
        return CLOCK_GATE.format(name=name)
    if re.fullmatch(r"DHLx\d+", base):
        return LATCH.format(name=name, level="1", other="0")
    if re.fullmatch(r"DLLx\d+", base):
        return LATCH.format(name=name, level="0", other="1")
    if re.fullmatch(r"TIEHIx\d+", base):
        return TIE.format(name=name, pin="H", value="1")
    if re.fullmatch(r"TIELOx\d+", base):
        return TIE.format(name=name, pin="L", value="0")
    return None


def write_cell_models(netlists, extra, path):
    """Models of every kit cell that the netlists use: sequential cells from templates, the rest from the TT
    Liberty functions. Physical-only cells get empty modules."""
    masters, defined = netlist_masters(list(netlists) + list(extra))
    needed = sorted(masters - defined)
    models, from_liberty = [], []
    for name in needed:
        if PHYSICAL.match(name):
            models.append(f"module {name};\nendmodule\n")
            continue
        match = KIT_CELL.match(name)
        if not match:
            raise Failure(f"no model for {name}: neither a kit cell nor a module of the given files")
        model = sequential_model(name, match.group(1))
        if model:
            models.append(model)
        else:
            from_liberty.append(name)
    cells = read_liberty(set(from_liberty))
    for name in from_liberty:
        pins = cells.get(name)
        if not pins:
            raise Failure(f"no model for {name}: not in the TT Liberty")
        inputs = [pin for pin, info in pins.items() if info.get("direction") == "input"]
        outputs = [pin for pin, info in pins.items() if info.get("direction") == "output"]
        lines = [f"module {name} ({', '.join(outputs + inputs)});"]
        lines += [f"  input {pin};" for pin in inputs]
        lines += [f"  output {pin};" for pin in outputs]
        for pin in outputs:
            if "function" not in pins[pin]:
                raise Failure(f"no model for {name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {verilog_function(pins[pin]['function'], name)};")
        models.append("\n".join(lines) + "\nendmodule\n")
    path.write_text("`timescale 1ns/1ps\n\n" + "\n".join(models))
    return len(needed)


# simulators

def run(command, log, timeout):
    start = time.monotonic()
    with open(log, "w") as out:
        out.write(" ".join(str(part) for part in command) + "\n")
        out.flush()
        try:
            process = subprocess.Popen([str(part) for part in command], stdout=out, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except FileNotFoundError:
            raise Failure(f"{command[0]} not found")
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # the compilers start their own children, so the whole session goes
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"{Path(str(command[0])).name} timed out after {timeout} s (log {log})")
    if code != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise Failure(f"{Path(str(command[0])).name} exited with {code} (log {log}):\n  " + "\n  ".join(tail))
    return time.monotonic() - start


def simulate(simulator, top, sources, parameters, plusargs, work, timeout, done):
    """Compile and run a testbench that prints the given word when it has finished; returns the seconds
    taken by each step."""
    times = {}
    if simulator == "icarus":
        image = work / "sim.vvp"
        command = ["iverilog", "-g2012", "-o", image, "-s", top]
        command += [f"-P{top}.{key}={value}" for key, value in parameters.items()]
        times["compile"] = run(command + sources, work / "compile.log", timeout)
        times["run"] = run(["vvp", "-n", image] + plusargs, work / "run.log", timeout)
    else:
        build = work / "verilator"
        if build.exists():
            shutil.rmtree(build)
        command = ["verilator", "--binary", "--timing", "-j", THREADS, "--top-module", top, "--Mdir", build,
                   "-o", "sim", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
                   "--x-assign", "fast", "--x-initial", "unique", "-CFLAGS", "-O1"]
        command += [f"-G{key}={value}" for key, value in parameters.items()]
        times["compile"] = run(command + sources, work / "compile.log", timeout)
        times["run"] = run([build / "sim", "+verilator+seed+1", "+verilator+rand+reset+2"] + plusargs,
                           work / "run.log", timeout)
    log = (work / "run.log").read_text(errors="replace").splitlines()[1:]
    for line in log:
        if any(word in line for word in ("ERROR", "Error", "error:")):
            raise Failure(f"simulator reported: {line.strip()}")
    if not any(line.startswith(done) for line in log):
        raise Failure(f"the testbench did not finish (no '{done}' in {work / 'run.log'})")
    return times


# chain lists

def read_chains(path):
    if not path.is_file():
        raise Failure(f"no chain list {path}")
    chains = []
    lines = path.read_text().splitlines()
    if not lines or lines[0].split()[:3] != ["chain", "domain", "length"]:
        raise Failure(f"{path}: header line missing")
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise Failure(f"{path}:{number}: line not understood: {line}")
        chains.append({"chain": int(fields[0]), "domain": fields[1], "length": int(fields[2]),
                       "first": fields[3].replace("\\", ""), "last": fields[4].replace("\\", "")})
    if not chains:
        raise Failure(f"{path}: no chains listed")
    return chains


def scan_flops(path):
    flops = set()
    with open(path) as text:
        for line in text:
            match = INSTANCE.match(line)
            if match and match.group(1).startswith("SDF"):
                flops.add(match.group(2).lstrip("\\"))
    return flops


def check_ends(chains, flops, where):
    """Both ends of every chain are scan flops of the netlist, and the chains hold as many flops as it has."""
    for item in chains:
        for end in ("first", "last"):
            if item[end] not in flops:
                raise Failure(f"chain {item['chain']}: {end} flop {item[end]} is not a scan flop of {where}")
    listed = sum(item["length"] for item in chains)
    if listed != len(flops):
        return [f"{where} has {len(flops)} scan flops, its chain list counts {listed}"]
    return []


# run-time edits for the bad cases

def instance_span(text, name):
    """Start and end of one instance statement, found by its instance name."""
    escaped = "\\" + name + " "
    for key in (escaped, " " + name + " "):
        start = text.find(key + "(")
        if start < 0:
            start = text.find(key + " (")
        if start >= 0:
            return start, text.index(";", start)
    raise Failure(f"instance {name} not found in the netlist")


def tie_pin(source, target, instance, pin, value):
    text = source.read_text()
    start, end = instance_span(text, instance)
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}(1'b{value})", text[start:end], count=1)
    if not count:
        raise Failure(f"instance {instance} has no pin {pin}")
    target.write_text(text[:start] + body + text[end:])


def apply_case(case, level, netlist, chains, work):
    """Run-time copies of the netlist and the chain list with the edits of a bad case."""
    spec = json.loads(case.read_text())
    if spec.get("level") != level:
        raise Failure(f"{case} is a case for {spec.get('level')}")
    listed = read_chains(chains)
    if "chain_length" in spec:
        change = spec["chain_length"]
        if not any(item["chain"] == change["chain"] for item in listed):
            raise Failure(f"{case}: chain {change['chain']} is not listed")
        lines = chains.read_text().splitlines()
        for number, line in enumerate(lines[1:], start=1):
            fields = line.split()
            if fields and int(fields[0]) == change["chain"]:
                fields[2] = str(int(fields[2]) + change["by"])
                lines[number] = "  ".join(fields)
        chains = work / "scan_chains_edited.txt"
        chains.write_text("\n".join(lines) + "\n")
    if "tie_scan_input" in spec:
        tie = spec["tie_scan_input"]
        chain = next((item for item in listed if item["chain"] == tie["chain"]), None)
        if chain is None:
            raise Failure(f"{case}: chain {tie['chain']} is not listed")
        edited = work / "netlist_edited.v"
        tie_pin(netlist, edited, chain[tie.get("flop", "last")], "SI", tie["value"])
        netlist = edited
    return netlist, chains


# patterns

def chain_pattern(length_bound, seed):
    """A walking one and a walking zero, a pseudo-random fill longer than any chain, then zeros that carry
    the fill out."""
    walk = "0" * 8 + "1" + "0" * 8 + "1" * 8 + "0" + "1" * 8
    generator = random.Random(seed)
    fill = "".join(str(generator.getrandbits(1)) for _ in range(length_bound + TAIL))
    return walk + fill + "0" * (length_bound + TAIL)


def measure(pattern, observed, longest):
    """Shift count after which the pattern leaves the chain: the smallest distance at which every later
    output equals the input of that many cycles earlier, inverted once per flop."""
    inverted = pattern.translate(str.maketrans("01", "10"))
    cycles = len(pattern)
    for distance in range(1, longest + 1):
        expected = inverted if distance % 2 else pattern
        if observed[distance - 1:] == expected[:cycles - distance + 1]:
            return distance
    return None


def mismatches(pattern, observed, distance):
    inverted = pattern.translate(str.maketrans("01", "10"))
    expected = inverted if distance % 2 else pattern
    tail = observed[distance - 1:]
    wrong = [cycle for cycle, (seen, want) in enumerate(zip(tail, expected)) if seen != want]
    return len(wrong), (wrong[0] + distance - 1 if wrong else None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["rtm_lane", "sheriff_rtm"])
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--lane-netlist", type=Path)
    parser.add_argument("--lane-chains", type=Path)
    parser.add_argument("--simulator", choices=["icarus", "verilator"],
                        help="default: icarus for the lane, verilator for the top")
    parser.add_argument("--work", type=Path, help="build folder for models and logs")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each of compile and run")
    parser.add_argument("--case", type=Path, help="bad case: edits applied to run-time copies of the inputs")
    args = parser.parse_args()

    started = time.monotonic()
    work = (args.work or ROOT / "build/netsim_a" / f"{args.level}_scan").resolve()
    simulator = args.simulator or ("icarus" if args.level == "rtm_lane" else "verilator")
    try:
        for path in [args.netlist, args.chains] + MACRO_MODELS:
            if not path.is_file():
                raise Failure(f"missing file {path}")
        if args.level == "sheriff_rtm":
            if not args.lane_netlist or not args.lane_chains:
                raise Failure("the top needs --lane-netlist and --lane-chains")
            for path in (args.lane_netlist, args.lane_chains):
                if not path.is_file():
                    raise Failure(f"missing file {path}")
        work.mkdir(parents=True, exist_ok=True)
        for stale in ("scan_out.txt", "run.log", "compile.log"):
            (work / stale).unlink(missing_ok=True)

        netlist, chains_file = args.netlist.resolve(), args.chains.resolve()
        if args.case:
            netlist, chains_file = apply_case(args.case, args.level, netlist, chains_file, work)

        # scan port of every chain
        own = read_chains(chains_file)
        problems = check_ends(own, scan_flops(netlist), netlist)
        chains = []
        if args.level == "rtm_lane":
            width = LANE_CHAINS
            for item in own:
                chains.append(dict(item, port=item["chain"], name=f"chain {item['chain']}"))
        else:
            width = LANES * LANE_CHAINS + 4
            lane_chains = read_chains(args.lane_chains)
            problems += check_ends(lane_chains, scan_flops(args.lane_netlist), args.lane_netlist)
            for lane in range(LANES):
                for item in lane_chains:
                    chains.append(dict(item, port=LANE_CHAINS * lane + item["chain"],
                                       name=f"lane {lane} chain {item['chain']}"))
            for item in own:
                chains.append(dict(item, port=LANES * LANE_CHAINS + item["chain"], name=f"top chain {item['chain']}"))
        ports = [item["port"] for item in chains]
        if len(set(ports)) != len(ports) or max(ports) >= width:
            raise Failure(f"chain list maps chains to ports {sorted(ports)}, not one each of 0..{width - 1}")

        # patterns, one scan port a column
        bound = max(item["length"] for item in chains)
        patterns = {item["port"]: chain_pattern(bound, SEED + item["port"]) for item in chains}
        cycles = len(next(iter(patterns.values())))
        columns = [patterns.get(port, "0" * cycles) for port in reversed(range(width))]
        (work / "pattern.mem").write_text("".join("".join(column[cycle] for column in columns) + "\n"
                                                  for cycle in range(cycles)))

        # models and simulation
        netlists = [netlist] if args.level == "rtm_lane" else [args.lane_netlist.resolve(), netlist]
        models = work / "cells.v"
        count = write_cell_models(netlists, MACRO_MODELS, models)
        top = "scan_shift_lane_tb" if args.level == "rtm_lane" else "scan_shift_top_tb"
        benches = [ROOT / "tests/netlist" / f"{top}.sv", ROOT / "tests/netlist/descriptor_source.sv"]
        sources = [models] + MACRO_MODELS + netlists + benches
        print(f"scan_shift: {args.level}, {len(chains)} chains, {cycles} shift cycles, {count} cell models, "
              f"{simulator}")
        sys.stdout.flush()
        times = simulate(simulator, top, sources, {"CYCLES": cycles},
                         [f"+pattern={work / 'pattern.mem'}", f"+out={work / 'scan_out.txt'}"], work, args.timeout,
                         "SCAN DONE")

        # compare
        output = work / "scan_out.txt"
        if not output.is_file():
            raise Failure(f"the simulation wrote no {output}")
        rows = output.read_text().split()
        if len(rows) != cycles or any(len(row) != width for row in rows):
            raise Failure(f"{output}: {len(rows)} rows, expected {cycles} of {width} bits")
        failed = 0
        print(f"{'chain':>5}  {'where':<18} {'listed':>7} {'measured':>9}  result")
        for item in sorted(chains, key=lambda item: item["port"]):
            observed = "".join(row[width - 1 - item["port"]] for row in rows).lower()
            pattern = patterns[item["port"]]
            distance = measure(pattern, observed, bound + TAIL)
            if distance == item["length"]:
                result = "pass"
            else:
                failed += 1
                if distance is None:
                    wrong, first = mismatches(pattern, observed, item["length"])
                    unknown = observed.count("x") + observed.count("z")
                    result = (f"FAIL pattern not found at scan_out[{item['port']}], chain does not shift "
                              f"({wrong} of {cycles} outputs differ at the listed length, first at cycle {first}, "
                              f"{unknown} outputs X or Z)")
                else:
                    result = "FAIL measured length differs from the chain list"
            measured = "-" if distance is None else str(distance)
            print(f"{item['port']:>5}  {item['name']:<18} {item['length']:>7} {measured:>9}  {result}")
        for problem in problems:
            print(f"scan_shift: {problem}")
        elapsed = time.monotonic() - started
        timing = ", ".join(f"{step} {seconds:.0f} s" for step, seconds in times.items())
        if failed or problems:
            counts = f"{failed} of {len(chains)} chains failed" + (", scan flops miscounted" if problems else "")
            print(f"scan_shift: FAIL {args.level}: {counts} ({timing}, {elapsed:.0f} s in all)")
            return 1
        print(f"scan_shift: PASS {args.level}: {len(chains)} chains shift as listed ({timing}, {elapsed:.0f} s in all)")
        return 0
    except Failure as failure:
        print(f"scan_shift: FAIL {args.level}: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
