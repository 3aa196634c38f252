#!/usr/bin/env python3
"""Switch each lane's clock mux in a netlist simulation and judge its phases, switch times and counts."""

import argparse
import gzip
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "clock_switch"
MODELS = ROOT / "tb" / "models"
LIB_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBERTY = [
    "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
]
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

LANES = 8
LCLK_F_PS = 1000.0
LCLK_S_PS = 1551.515

# Only the mux cells carry delays (TT). Along ICG, OR and AO22 the fall delays exceed the rise delays by about
# 6 ps in all (20 ps transition, 2.88 fF), which shortens every low phase by that much and more at the slow
# corner, and a phase that starts on one source and ends on the other also sees the skew between the two gate
# paths, which the simulation leaves out. 20 ps covers both.
TOLERANCE_PS = 20.0
MIN_PHASE_PS = LCLK_F_PS / 2 - TOLERANCE_PS
SWITCH_CYCLES = 6
SWITCH_LIMIT_PS = SWITCH_CYCLES * LCLK_S_PS
TIMED_TRANSITION_PS = 20.0
TIMED_LOAD_FF = 2.88

BENCH_TOP = "clock_switch_lane_tb"
MUX = "u_clk_mux"
PROBES = {
    "select": (f"{MUX}.u_sel_sync_f.u_cell_0", "D"),
    "gate_f": (f"{MUX}.u_gate_f.u_cell", None),
    "gate_s": (f"{MUX}.u_gate_s.u_cell", None),
    "out": (f"{MUX}.u_test.u_cell", None),
}

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


class Failure(Exception):
    pass


# liberty reading

# the INVBUF library leaves the semicolon off some attributes, so a line end also closes one
TOKEN = re.compile(r"""
    (?P<space>(?:\s|\\\n|/\*[\s\S]*?\*/)+)
  | (?P<open>[A-Za-z_][\w.]*\s*\((?P<open_args>[^)]*)\)\s*\{)
  | (?P<simple>[A-Za-z_][\w.]*\s*:\s*(?P<value>"(?:[^"\\]|\\[\s\S])*"|[^;\n"]*?)[ \t]*(?:;|(?=\n)))
  | (?P<complex>[A-Za-z_][\w.]*\s*\((?P<complex_args>[^)]*)\)[ \t]*(?:;|(?=\n)))
  | (?P<close>\})
""", re.X)
BRACE = re.compile(r"[{}]")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attr(self, name, default=None):
        return self.attrs.get(name, default)


def unquote(text):
    text = text.strip()
    if text.startswith('"') and text.endswith('"'):
        text = text[1:-1]
    return re.sub(r"\\\n", " ", text).strip()


def parse_group(text):
    """Parse one Liberty group (text starting at its header) into nested Group objects."""
    stack = []
    top = None
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Failure(f"Liberty: cannot read near '{text[position:position + 60]!r}'")
        position = match.end()
        if match.group("open"):
            kind = match.group("open").split("(")[0].strip()
            group = Group(kind, match.group("open_args").strip())
            if stack:
                stack[-1].groups.append(group)
            else:
                top = group
            stack.append(group)
        elif match.group("simple"):
            name = match.group("simple").split(":")[0].strip()
            stack[-1].attrs[name] = unquote(match.group("value"))
        elif match.group("complex"):
            name = match.group("complex").split("(")[0].strip()
            stack[-1].attrs[name] = match.group("complex_args")
        elif match.group("close"):
            stack.pop()
            if not stack:
                return top
    raise Failure("Liberty: group not closed")


def group_end(text, start):
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise Failure("Liberty: unbalanced braces")


class Library:
    def __init__(self, paths):
        self.texts = []
        self.cells = {}
        self.templates = {}
        for path in paths:
            if not path.exists():
                raise Failure(f"missing Liberty file {path}")
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as handle:
                text = handle.read()
            index = len(self.texts)
            self.texts.append(text)
            for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
                self.cells.setdefault(match.group(1), (index, match.start() + 1))
            for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{", text):
                template = parse_group(text[match.start():group_end(text, match.start())])
                self.templates[match.group(1)] = template

    def cell(self, name):
        if name not in self.cells:
            return None
        index, start = self.cells[name]
        text = self.texts[index]
        return parse_group(text[start:group_end(text, start)])


def liberty_expression(expression, names):
    """Liberty function syntax to a Verilog expression over the given names."""
    text = expression.replace("&", "*").replace("|", "+")
    if "'" in text:
        raise Failure(f"Liberty: postfix negation in '{expression}' is not read")
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise Failure(f"Liberty: cannot read function '{expression}'")
    output = []
    previous = None
    for token in tokens:
        operand_start = token in ("!", "(") or re.match(r"\w", token)
        if previous is not None and operand_start and (previous == ")" or re.match(r"\w", previous)):
            output.append("&")
        if token == "!":
            output.append("~")
        elif token == "*":
            output.append("&")
        elif token == "+":
            output.append("|")
        elif token in ("0", "1"):
            output.append(f"1'b{token}")
        elif re.match(r"[A-Za-z_]", token):
            if token not in names:
                raise Failure(f"Liberty: unknown name {token} in '{expression}'")
            output.append(token)
        else:
            output.append(token)
        previous = token
    return "(" + " ".join(output) + ")"


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text.replace('"', " "))]


def table_value(library, table, transition, load):
    """Bilinear lookup of an NLDM table at one input transition and load."""
    template = library.templates.get(table.args)
    first = table.attr("index_1") or (template.attr("index_1") if template else None)
    second = table.attr("index_2") or (template.attr("index_2") if template else None)
    if first is None or second is None or table.attr("values") is None:
        raise Failure(f"Liberty: table {table.kind} without indexes")
    if template and "capacitance" in (template.attr("variable_1") or ""):
        transition, load = load, transition
    rows, columns = numbers(first), numbers(second)
    values = numbers(table.attr("values"))
    if len(rows) < 2 or len(columns) < 2 or len(values) != len(rows) * len(columns):
        raise Failure(f"Liberty: table {table.kind} of a shape that is not read")

    def bracket(axis, point):
        index = 0
        while index < len(axis) - 2 and point > axis[index + 1]:
            index += 1
        return index, (point - axis[index]) / (axis[index + 1] - axis[index])

    row, row_weight = bracket(rows, transition)
    column, column_weight = bracket(columns, load)

    def at(r, c):
        return values[r * len(columns) + c]

    top = at(row, column) * (1 - column_weight) + at(row, column + 1) * column_weight
    bottom = at(row + 1, column) * (1 - column_weight) + at(row + 1, column + 1) * column_weight
    return top * (1 - row_weight) + bottom * row_weight


# cell models

class CellModel:
    def __init__(self, name, inputs, outputs, body, delays):
        self.name = name
        self.inputs = inputs
        self.outputs = outputs
        self.body = body
        self.delays = delays

    def header(self, name):
        ports = [f"  output {pin}" for pin in self.outputs] + [f"  input {pin}" for pin in self.inputs]
        return [f"module {name} (", ",\n".join(ports), ");"]

    def module(self):
        return "\n".join(self.header(self.name) + self.body + ["endmodule"]) + "\n"

    def timed_module(self, name):
        """The cell with a transport delay on each output, rise and fall apart."""
        lines = self.header(name)
        for pin in self.outputs:
            lines.append(f"  wire {pin}_zero;")
        connections = [f".{pin}({pin}_zero)" for pin in self.outputs] + [f".{pin}({pin})" for pin in self.inputs]
        lines.append(f"  {self.name} u_cell ({', '.join(connections)});")
        for pin in self.outputs:
            rise, fall = self.delays.get(pin, (0.0, 0.0))
            lines.append(f"  clock_switch_transport #(.RISE({rise / 1000:.4f}), .FALL({fall / 1000:.4f})) "
                         f"u_delay_{pin} (.a({pin}_zero), .y({pin}));")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def build_model(library, netlist_name):
    """A Verilator-ready model of one cell, from the RVT Liberty under the cell's own name."""
    base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", netlist_name)
    cell = library.cell(base)
    if cell is None:
        raise Failure(f"cell {netlist_name} not found as {base} in the Liberty files")
    inputs, outputs, functions = [], [], {}
    for pin in cell.children("pin"):
        direction, name = pin.attr("direction"), unquote(pin.args)
        if direction == "input":
            inputs.append(name)
        elif direction == "output":
            outputs.append(name)
            functions[name] = pin.attr("function") or pin.attr("state_function")
    if not outputs:
        raise Failure(f"cell {base} has no output pin in the Liberty file")
    if cell.children("bus") or cell.children("bundle"):
        raise Failure(f"cell {base} has buses, which the model builder does not read")

    body = []
    names = set(inputs)
    for flop in cell.children("ff"):
        state, inverse = [unquote(name) for name in flop.args.split(",")]
        clocked = flop.attr("clocked_on").replace(" ", "")
        match = re.fullmatch(r"(!?)(\w+)", clocked)
        if not match or match.group(2) not in inputs:
            raise Failure(f"cell {base}: clock '{clocked}' is not read")
        edge = "negedge" if match.group(1) else "posedge"
        names |= {state, inverse}
        body.append(f"  reg {state};")
        body.append(f"  wire {inverse} = ~{state};")
        events = [f"{edge} {match.group(2)}"]
        clear, preset = flop.attr("clear"), flop.attr("preset")
        if clear:
            body.append(f"  wire clear_on = {liberty_expression(clear, names)};")
            events.append("posedge clear_on")
        if preset:
            body.append(f"  wire preset_on = {liberty_expression(preset, names)};")
            events.append("posedge preset_on")
        body.append(f"  always @({' or '.join(events)}) begin")
        if clear and preset:
            both = {"L": "1'b0", "H": "1'b1"}.get(flop.attr("clear_preset_var1"))
            if both is None:
                raise Failure(f"cell {base}: clear_preset_var1 is not read")
            body.append(f"    if (clear_on && preset_on) {state} <= {both};")
            body.append("    else if (clear_on)")
        elif clear:
            body.append("    if (clear_on)")
        if clear:
            body.append(f"      {state} <= 1'b0;")
        if preset:
            body.append(("    else if" if clear else "    if") + " (preset_on)")
            body.append(f"      {state} <= 1'b1;")
        lead = "    else " if (clear or preset) else "    "
        body.append(f"{lead}{state} <= {liberty_expression(flop.attr('next_state'), names)};")
        body.append("  end")
    for latch in cell.children("latch"):
        state, inverse = [unquote(name) for name in latch.args.split(",")]
        if latch.attr("clear") or latch.attr("preset"):
            raise Failure(f"cell {base}: latch with clear or preset is not read")
        enable = liberty_expression(latch.attr("enable"), names)
        data = liberty_expression(latch.attr("data_in"), names)
        names |= {state, inverse}
        body.append(f"  reg {state};")
        body.append(f"  wire {inverse} = ~{state};")
        body.append(f"  always_latch if {enable} {state} <= {data};")
    for table in cell.children("statetable"):
        if cell.attr("clock_gating_integrated_cell") != "latch_posedge_precontrol":
            raise Failure(f"cell {base}: a state table outside a clock gate is not read")
        quoted = re.findall(r'"([^"]*)"', table.args)
        if len(quoted) != 2 or len(quoted[1].split()) != 1:
            raise Failure(f"cell {base}: state table ({table.args}) is not read")
        columns, state = quoted[0].split(), quoted[1].strip()
        rows = [row.split() for row in re.split(r",", table.attr("table"))]
        terms = ["1'b0"]
        for row in rows:
            inputs_part = row[:len(columns)]
            result = row[-1]
            if inputs_part[0] == "H":
                if result != "N":
                    raise Failure(f"cell {base}: the gate's latch does not hold while its clock is high")
                continue
            if inputs_part[0] != "L" or result not in ("L", "H"):
                raise Failure(f"cell {base}: state table row {' '.join(row)} is not read")
            if result == "H":
                literals = [name if value == "H" else f"~{name}"
                            for name, value in zip(columns[1:], inputs_part[1:]) if value in ("L", "H")]
                terms.append("(" + " & ".join(literals or ["1'b1"]) + ")")
        names.add(state)
        body.append(f"  reg {state};")
        # a real latch: open while the clock is low, so an enable change in the high phase waits for it
        body.append(f"  always_latch if (~{columns[0]}) {state} <= {' | '.join(terms)};")
    for pin in outputs:
        if not functions[pin]:
            raise Failure(f"cell {base}: output {pin} has no function")
        body.append(f"  assign {pin} = {liberty_expression(functions[pin], names)};")

    # delays of the clock arc of a register, else of the first arc
    clocks = {re.sub(r"\W", "", group.attr("clocked_on") or group.attr("enable") or "")
              for group in cell.children("ff") + cell.children("latch")}
    clocks |= {re.findall(r"\w+", table.args)[0] for table in cell.children("statetable")}
    delays = {}
    for pin in cell.children("pin"):
        if pin.attr("direction") != "output":
            continue
        arcs = sorted(pin.children("timing"),
                      key=lambda timing: unquote(timing.attr("related_pin", "")) not in clocks)
        for timing in arcs:
            rise, fall = timing.children("cell_rise"), timing.children("cell_fall")
            if rise and fall:
                delays[unquote(pin.args)] = (
                    table_value(library, rise[0], TIMED_TRANSITION_PS, TIMED_LOAD_FF),
                    table_value(library, fall[0], TIMED_TRANSITION_PS, TIMED_LOAD_FF))
                break
    return CellModel(netlist_name, inputs, outputs, body, delays)


# netlist handling

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def find_instance(text, name):
    for pattern in (re.escape("\\" + name) + r"(?=\s)", re.escape(name) + r"(?![\w$.])"):
        matches = list(re.finditer(r"^(?P<indent>[ \t]*)(?P<type>[A-Za-z_][\w$]*)\s+(?P<name>" + pattern +
                                   r")\s*\((?P<body>[\s\S]*?)\);", text, re.M))
        if matches:
            break
    if len(matches) != 1:
        raise Failure(f"instance {name}: found {len(matches)} times in the lane netlist")
    return matches[0]


def connections(body):
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body)}


def net_text(net):
    # an escaped name ends at white space
    return net + " " if net.startswith("\\") else net


def instance_text(match, cell, pins):
    body = ",\n    ".join(f".{pin}({net_text(net)})" for pin, net in pins.items())
    return f"{match.group('indent')}{cell} {match.group('name')} ({body});"


def apply_edit(text, edit_path, library):
    """Run-time changes to a netlist copy, one a line: tie INSTANCE PIN 0|1, or cell INSTANCE TYPE OLD=NEW ..."""
    notes = []
    for number, line in enumerate(edit_path.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "tie" and len(words) == 4 and words[3] in ("0", "1"):
            match = find_instance(text, words[1])
            pins = connections(match.group("body"))
            if words[2] not in pins:
                raise Failure(f"{edit_path}:{number}: {words[1]} has no pin {words[2]}")
            net = pins[words[2]]
            spare = f"clock_switch_cut_{number}"
            pins[words[2]] = spare

            # an output leaves its net tied in its place, an input is tied on its own
            if words[2] in build_model(library, match.group("type")).outputs:
                tied, note = net, f"net {net} tied to {words[3]}"
            else:
                tied, note = spare, f"pin tied to {words[3]}"
            end = text.find("endmodule", match.end())
            text = (text[:match.start()] + instance_text(match, match.group("type"), pins) +
                    text[match.end():end] + f" wire {spare};\n assign {net_text(tied)} = 1'b{words[3]};\n" +
                    text[end:])
            notes.append(f"{words[1]} pin {words[2]} cut, {note}")
        elif words[0] == "cell" and len(words) >= 4:
            match = find_instance(text, words[1])
            mapping = dict(word.split("=", 1) for word in words[3:])
            pins = {mapping[pin]: net for pin, net in connections(match.group("body")).items() if pin in mapping}
            text = text[:match.start()] + instance_text(match, words[2], pins) + text[match.end():]
            notes.append(f"{words[1]} replaced by {words[2]} ({' '.join(words[3:])})")
        else:
            raise Failure(f"{edit_path}:{number}: cannot read '{line.strip()}'")
    return text, notes


def cell_types(text):
    return {match.group(1) for match in INSTANCE.finditer(text) if match.group(1) not in KEYWORDS}


def prepare_netlist(args, out):
    """Run-time copy of the lane netlist with timed mux cells, its cell models and the probe assignments."""
    text = Path(args.lane).read_text()
    if not re.search(r"^\s*module\s+rtm_lane\b", text, re.M):
        raise Failure(f"{args.lane} has no module rtm_lane")
    library = Library([LIB_DIR / name for name in LIBERTY])
    notes = []
    if args.edit:
        text, notes = apply_edit(text, Path(args.edit), library)

    # every instance of the mux gets the timed copy of its cell
    timed = set()

    def retime(match):
        if match.group(2) in KEYWORDS:
            return match.group(0)
        timed.add(match.group(2))
        return f"{match.group(1)}{match.group(2)}__timed{match.group(3)}"

    text = re.sub(r"^([ \t]*)([A-Za-z_][\w$]*)(\s+\\" + MUX + r"\.\S*\s+\()", retime, text, flags=re.M)
    if not timed:
        raise Failure(f"no instance of {MUX} in the lane netlist")

    models = {}
    physical = []
    modules = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    for name in sorted(cell_types(text) - modules):
        if name.endswith("__timed"):
            name = name.removesuffix("__timed")
        if name.startswith(PHYSICAL):
            physical.append(name)
        elif name not in models:
            models[name] = build_model(library, name)

    probes = []
    for key, (instance, pin) in PROBES.items():
        match = find_instance(text, instance)
        cell = match.group("type").removesuffix("__timed")
        if pin is None:
            if len(models[cell].outputs) != 1:
                raise Failure(f"instance {instance} ({cell}) has {len(models[cell].outputs)} outputs")
            pin = models[cell].outputs[0]
        probes.append(f"assign probe_{key} = dut.\\{instance} .{pin};")

    with open(out / "cells.v", "w") as handle:
        for name in sorted(models):
            handle.write(models[name].module())
        for name in sorted(timed):
            handle.write(models[name].timed_module(f"{name}__timed"))
        for name in physical:
            handle.write(f"module {name};\nendmodule\n")
    (out / "rtm_lane.v").write_text(text)
    (out / "probes.svh").write_text("\n".join(probes) + "\n")

    delays = []
    for name in sorted(timed):
        for pin, (rise, fall) in models[name].delays.items():
            delays.append(f"{name} {pin}: rise {rise:.1f} ps, fall {fall:.1f} ps")
    return [out / "cells.v", out / "rtm_lane.v", MODELS / "fakeram7_256x256.sv"], notes, delays, len(physical)


# simulation

def build(args, out, files):
    verilator = shutil.which(args.verilator)
    if verilator is None:
        raise Failure(f"{args.verilator} not found")
    objects = out / "obj"
    bench = [BENCH / "transport.sv", BENCH / "monitor.sv", BENCH / f"{BENCH_TOP}.sv"]
    for path in bench + [MODELS / "fakeram7_256x256.sv"]:
        if not path.exists():
            raise Failure(f"missing bench file {path}")
    command = [verilator, "--binary", "--timing", "--top-module", BENCH_TOP, "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(args.jobs), "--build-jobs", str(args.jobs), "-CFLAGS", "-O1", "--Mdir", str(objects),
               "-o", "sim", f"-I{out}"]
    command += [str(path) for path in files + bench]

    # a build is reused while its sources and command are unchanged
    digest = hashlib.sha256(" ".join(command).encode())
    for path in files + bench + [out / "probes.svh"]:
        digest.update(Path(path).read_bytes())
    stamp = objects / "sources.sha256"
    if stamp.exists() and (objects / "sim").exists() and stamp.read_text() == digest.hexdigest():
        return objects / "sim", None
    if objects.exists():
        shutil.rmtree(objects)
    begin = time.monotonic()
    with open(out / "build.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.build_timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"Verilator build time-out after {args.build_timeout} s ({out / 'build.log'})")
    if result.returncode != 0 or not (objects / "sim").exists():
        tail = (out / "build.log").read_text(errors="replace").splitlines()[-15:]
        raise Failure("Verilator build failed:\n  " + "\n  ".join(tail))
    stamp.write_text(digest.hexdigest())
    return objects / "sim", time.monotonic() - begin


def simulate(args, out, binary, lanes):
    """One simulation a lane number, up to --jobs at once; returns each lane's log, exit code and seconds."""
    plusargs = [f"+seed={args.seed}", f"+switches={args.switches}", f"+min_phase_ps={MIN_PHASE_PS:.1f}",
                f"+switch_limit_ps={SWITCH_LIMIT_PS:.1f}", f"+verilator+seed+{args.seed}",
                "+verilator+rand+reset+2"]
    pending = list(lanes)
    running = []
    results = {}
    while pending or running:
        while pending and len(running) < args.jobs:
            lane = pending.pop(0)
            log = out / f"lane_{lane}.log"
            handle = open(log, "w")
            process = subprocess.Popen([str(binary), f"+lane_id={lane}"] + plusargs, stdout=handle,
                                       stderr=subprocess.STDOUT)
            running.append((lane, process, handle, log, time.monotonic()))
        time.sleep(0.5)
        for entry in list(running):
            lane, process, handle, log, start = entry
            seconds = time.monotonic() - start
            if process.poll() is None and seconds > args.timeout:
                process.kill()
                process.wait()
                results[lane] = (log, "time-out", seconds)
            elif process.poll() is not None:
                results[lane] = (log, process.returncode, seconds)
            else:
                continue
            handle.close()
            running.remove(entry)
            print(f"simulation: lane {lane}, {seconds:.0f} s")
    return results


SUMMARY = re.compile(r"^SUMMARY lane=(\d+) switches=(\d+) completed=(\d+) shortest_high_ps=([\d.]+) "
                     r"shortest_low_ps=([\d.]+) slowest_switch_ps=([\d.]+) sent=(\d+) seen=(\d+) kept=(\d+) "
                     r"processed=(\d+) errors=(\d+)$")
SWITCH = re.compile(r"^SWITCH \d+ lane=\d+ to=[FS] .* phase_f=([\d.]+) phase_s=([\d.]+)$")


def judge(lane, log, code, switches):
    """A lane's figures, its misses and the tenths of each source period that the select's changes met."""
    text = log.read_text(errors="replace")
    lines = text.splitlines()
    cover = {"F": set(), "S": set()}
    misses = [line.strip() for line in lines if line.startswith(("%Error", "%Fatal"))]
    if code == "time-out":
        misses.append("simulation time-out")
    elif code != 0:
        misses.append(f"simulator exit code {code}")
    figures = None
    for line in lines:
        match = SWITCH.match(line)
        if match:
            cover["F"].add(min(9, int(float(match.group(1)) * 10)))
            cover["S"].add(min(9, int(float(match.group(2)) * 10)))
        match = SUMMARY.match(line)
        if match and int(match.group(1)) == lane:
            figures = [float(value) for value in match.groups()]
    if figures is None:
        misses.append("no summary line in the simulation log")
        return None, misses, cover

    (_, count, completed, high, low, slowest, sent, seen, kept, processed, errors) = figures
    if count != switches:
        misses.append(f"{int(count)} switches of {switches}")
    if completed != count:
        misses.append(f"{int(count - completed)} switches never completed")
    if min(high, low) < MIN_PHASE_PS:
        misses.append(f"phase of {min(high, low):.0f} ps at the mux output, below the {MIN_PHASE_PS:.0f} ps limit")
    if slowest > SWITCH_LIMIT_PS:
        misses.append(f"switch of {slowest / LCLK_S_PS:.2f} LCLK_S cycles, above the limit of {SWITCH_CYCLES}")
    if sent == 0 or not sent == seen == kept == processed:
        misses.append(f"descriptors sent {int(sent)}, SEEN {int(seen)}, KEPT {int(kept)}, "
                      f"PROCESSED {int(processed)}")
    if errors:
        first = [line.split(" ", 3)[3] for line in lines if line.startswith(f"CHECK FAIL lane={lane} ")][:3]
        misses.append(f"{int(errors)} bench errors, first: " + "; ".join(first))
    return figures, misses, cover


def lane_list(text):
    lanes = set()
    for part in text.split(","):
        low, _, high = part.partition("-")
        if not low.isdigit() or (high and not high.isdigit()):
            raise Failure(f"cannot read lanes '{text}'")
        lanes |= set(range(int(low), int(high or low) + 1))
    if not lanes or max(lanes) >= LANES:
        raise Failure(f"lanes '{text}' not in 0..{LANES - 1}")
    return sorted(lanes)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lane", required=True, help="lane netlist, such as build/rtm_lane/6_final.v")
    parser.add_argument("--out", default="build/netsim_b/check",
                        help="work folder, emptied but for a build of unchanged sources")
    parser.add_argument("--switches", type=int, default=200, help="switches a lane")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", default="0-7", help="lane numbers, as 0-7 or 0,3")
    parser.add_argument("--edit", help="netlist edit of a bad case (tests/cases/clock_switch/*.edit)")
    parser.add_argument("--jobs", type=int, default=3, help="build jobs, and simulations at once")
    parser.add_argument("--build-timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each simulation")
    parser.add_argument("--verilator", default="verilator")
    args = parser.parse_args()

    began = time.monotonic()
    failed = 0
    try:
        lanes = lane_list(args.lanes)
        for path in [args.lane, args.edit]:
            if path and not Path(path).is_file():
                raise Failure(f"missing file {path}")
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        for path in out.iterdir():
            if path.name != "obj":
                shutil.rmtree(path) if path.is_dir() else path.unlink()

        files, edits, delays, physical = prepare_netlist(args, out)
        print(f"netlist: {args.lane}")
        for note in edits:
            print(f"netlist edit: {note}")
        print(f"models: RVT TT Liberty with zero delay, {physical} physical-only cell types empty; mux cells "
              f"with TT transport delays at {TIMED_TRANSITION_PS:.0f} ps transition and {TIMED_LOAD_FF} fF:")
        for line in delays:
            print(f"  {line}")
        print(f"limits: phases of at least {MIN_PHASE_PS:.0f} ps (half LCLK_F less {TOLERANCE_PS:.0f} ps), "
              f"switches within {SWITCH_CYCLES} LCLK_S cycles ({SWITCH_LIMIT_PS:.0f} ps)")
        print("limit: the lane netlist is simulated once for each lane number (lane_id) with the same stimulus; "
              "the top netlist, its clock trunks and its register port are not simulated")

        binary, seconds = build(args, out, files)
        print("build: reused, sources unchanged" if seconds is None else f"build: {seconds:.0f} s")

        for lane, (log, code, _) in sorted(simulate(args, out, binary, lanes).items()):
            figures, misses, cover = judge(lane, log, code, args.switches)
            verdict = "FAIL: " + "; ".join(misses) if misses else "pass"
            if figures is None:
                print(f"lane {lane}: {verdict}")
            else:
                (_, count, _, high, low, slowest, sent, _, _, processed, _) = figures
                print(f"lane {lane}: {int(count)} switches, shortest phase {min(high, low):.0f} ps "
                      f"(high {high:.0f}, low {low:.0f}), slowest switch {slowest / LCLK_S_PS:.2f} LCLK_S cycles "
                      f"({slowest:.0f} ps), descriptors {int(sent)} sent, {int(processed)} counted, select in "
                      f"{len(cover['F'])}/10 of LCLK_F and {len(cover['S'])}/10 of LCLK_S: {verdict}")
            failed += bool(misses)
    except Failure as error:
        print(f"clock switch: FAIL: {error}")
        return 1
    print(f"clock switch: {'PASS' if failed == 0 else 'FAIL'}, {len(lanes) - failed} of {len(lanes)} lanes met, "
          f"{time.monotonic() - began:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
