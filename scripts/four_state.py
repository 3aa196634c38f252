#!/usr/bin/env python3
"""Start a level's netlist from unknown state, reset it and check that no control output is unknown."""

import argparse
import json
import re
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
from scan_shift import MACRO_MODELS, ROOT, Failure, simulate, write_cell_models

# minimum reset lengths of the specification
RESET_NS = 20.0
REG_RESET_NS = 40.0

LANE_CONTROL = ["tbl_ce_a", "tbl_ce_b", "tbl_we_a", "tbl_we_b", "rec_valid", "hist_valid", "lreg_out_valid",
                "lreg_rsp_out_valid"]
LANE_DATA = {
    "tbl_addr_a": ["tbl_ce_a"],
    "tbl_addr_b": ["tbl_ce_b"],
    "tbl_wdata": ["tbl_we_a", "tbl_we_b"],
    "rec_data": ["rec_valid"],
    "hist_bin": ["hist_valid"],
    "hist_count": ["hist_valid"],
    "lreg_out_we": ["lreg_out_valid"],
    "lreg_out_addr": ["lreg_out_valid"],
    "lreg_out_wdata": ["lreg_out_valid"],
    "lreg_rsp_out_data": ["lreg_rsp_out_valid"],
}
TOP_CONTROL = ["exp_tvalid", "exp_tlast", "reg_ack"]
TOP_DATA = {"exp_tdata": ["exp_tvalid"], "reg_rdata": ["reg_ack"]}
MACRO_CONTROL = ["ce_in", "we_in"]
MACRO_DATA = {"addr_in": ["ce_in"], "wd_in": ["we_in"]}

INSTANCE = re.compile(r"^\s*(rtm_lane|fakeram7_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
FOLLOWED = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(SDF|DFF)\w*_ASAP7_75t_(R|L|SL)$")


def port_widths(netlist, module):
    """Bit widths of the ports of one module of a netlist."""
    text = netlist.read_text()
    start = text.find(f"module {module} ")
    if start < 0:
        start = text.find(f"module {module}(")
    if start < 0:
        raise Failure(f"{netlist}: no module {module}")
    end = text.find("endmodule", start)
    widths = {}
    for _, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                            text[start:end], re.M):
        widths[name] = int(high) - int(low) + 1 if high else 1
    return widths


def reference(instance, pin):
    if instance is None:
        return f"dut.{pin}"
    if instance.startswith("\\"):
        return f"dut.{instance} .{pin}"
    return f"dut.{instance}.{pin}"


def probe_list(level, netlist, lane_netlist):
    """Control and data probes as (name, Verilog reference, width, qualifiers)."""
    control, data = [], []

    def add(instance, label, controls, qualified, widths):
        prefix = f"{label}/" if label else ""
        for pin in controls:
            if pin not in widths:
                raise Failure(f"{label or level} has no port {pin}")
            control.append((prefix + pin, reference(instance, pin), 1, []))
        for pin, qualifiers in qualified.items():
            if pin not in widths:
                raise Failure(f"{label or level} has no port {pin}")
            data.append((prefix + pin, reference(instance, pin), widths[pin], [prefix + name for name in qualifiers]))

    if level == "rtm_lane":
        add(None, "", LANE_CONTROL, LANE_DATA, port_widths(netlist, "rtm_lane"))
        return control, data

    add(None, "", TOP_CONTROL, TOP_DATA, port_widths(netlist, "sheriff_rtm"))
    lane_widths = port_widths(lane_netlist, "rtm_lane")
    instances = INSTANCE.findall(netlist.read_text())
    lanes = [name for master, name in instances if master == "rtm_lane"]
    macros = [(master, name) for master, name in instances if master != "rtm_lane"]
    if len(lanes) != 8:
        raise Failure(f"{netlist}: {len(lanes)} rtm_lane instances, expected 8")
    if len(macros) != 17:
        raise Failure(f"{netlist}: {len(macros)} fakeram instances, expected 17")
    for name in lanes:
        add(name, name.lstrip("\\"), LANE_CONTROL, LANE_DATA, lane_widths)
    for master, name in macros:
        words, bits = (int(size) for size in re.fullmatch(r"fakeram7_(\d+)x(\d+)", master).groups())
        widths = {"ce_in": 1, "we_in": 1, "addr_in": (words - 1).bit_length(), "wd_in": bits}
        add(name, name.lstrip("\\"), MACRO_CONTROL, MACRO_DATA, widths)
    return control, data


def write_probes(path, control, data):
    def concatenation(probes):
        return "{" + ",\n    ".join(item[1] + " " for item in probes) + "}"
    control_bits = sum(item[2] for item in control)
    data_bits = sum(item[2] for item in data)
    path.write_text(f"wire [{control_bits - 1}:0] control_probes = {concatenation(control)};\n"
                    f"wire [{data_bits - 1}:0] data_probes = {concatenation(data)};\n")


# run-time edits for the bad cases

def instances(text):
    """Instance name, master and pin connections of every cell of a flat netlist."""
    found = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.S))
        found[name] = {"master": master, "pins": pins, "span": match.span()}
    return found


def register_behind(cells, port):
    """The register that drives a port through buffers and inverters."""
    drivers = {}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    net = port
    for _ in range(32):
        name = drivers.get(net)
        if name is None:
            raise Failure(f"no cell drives {net}")
        master = cells[name]["master"]
        if REGISTER.match(master):
            return name
        if not FOLLOWED.match(master):
            raise Failure(f"{port} is driven through {master} {name}, not by a register")
        net = cells[name]["pins"]["A"]
    raise Failure(f"no register found behind {port}")


def hold_register(source, target, port):
    """Connect the data input of the register behind a port to its own output, so that it toggles from
    whatever state it starts in and no reset reaches it."""
    text = source.read_text()
    cells = instances(text)
    name = register_behind(cells, port)
    cell = cells[name]
    start, end = cell["span"]
    body = text[start:end]
    edited = re.sub(r"\.D\([^()]*\)", f".D({cell['pins']['QN']})", body, count=1)
    target.write_text(text[:start] + edited + text[end:])
    return name


def judge(samples, control, data):
    """Controls unknown in any sample and data unknown while qualified, each with its first cycle, and notes
    on data left unknown at the end while unqualified, by port over all instances."""
    unknown, values = {}, {}
    for sample in samples:
        cycle = int(sample[0])
        position = 0
        for name, _, width, _ in control:
            bit = sample[1][position].lower()
            values[name] = bit
            if bit not in "01" and name not in unknown:
                unknown[name] = (cycle, bit)
            position += width
        position = 0
        for name, _, width, qualifiers in data:
            bits = sample[2][position:position + width].lower()
            position += width
            if any(values[qualifier] == "1" for qualifier in qualifiers):
                if any(bit not in "01" for bit in bits) and name not in unknown:
                    unknown[name] = (cycle, bits)

    idle = {}
    position = 0
    for name, _, width, qualifiers in data:
        bits = samples[-1][2][position:position + width].lower()
        position += width
        count = sum(bit not in "01" for bit in bits)
        if count and all(values[qualifier] == "0" for qualifier in qualifiers):
            qualifier = " or ".join(item.split("/")[-1] for item in qualifiers)
            idle.setdefault((name.split("/")[-1], width, qualifier), []).append(count)
    notes = []
    for (pin, width, qualifier), counts in idle.items():
        where = f" in {len(counts)} instances" if len(counts) > 1 else ""
        notes.append(f"{pin}{where}: up to {max(counts)} of {width} bits X or Z at core cycle {samples[-1][0]}, "
                     f"while {qualifier} is low")
    return unknown, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["rtm_lane", "sheriff_rtm"])
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--lane-netlist", type=Path)
    parser.add_argument("--cycles", type=int, default=1200, help="core cycles after the reset release")
    parser.add_argument("--reset-ns", type=float, default=RESET_NS, help="cclk_rst_n and lclk_rst_n low time")
    parser.add_argument("--reg-reset-ns", type=float, default=REG_RESET_NS, help="rclk_rst_n low time")
    parser.add_argument("--work", type=Path, help="build folder for models and logs")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each of compile and run")
    parser.add_argument("--case", type=Path, help="bad case: edits applied to a run-time copy of the netlist")
    args = parser.parse_args()

    started = time.monotonic()
    work = (args.work or ROOT / "build/netsim_a" / f"{args.level}_four_state").resolve()
    try:
        for path in [args.netlist] + MACRO_MODELS:
            if not path.is_file():
                raise Failure(f"missing file {path}")
        if args.level == "sheriff_rtm" and (not args.lane_netlist or not args.lane_netlist.is_file()):
            raise Failure(f"the top needs --lane-netlist (given: {args.lane_netlist})")
        work.mkdir(parents=True, exist_ok=True)
        for stale in ("probes.txt", "run.log", "compile.log"):
            (work / stale).unlink(missing_ok=True)

        netlist = args.netlist.resolve()
        lane_netlist = args.lane_netlist.resolve() if args.lane_netlist else None
        reset_ns = args.reset_ns
        if args.case:
            spec = json.loads(args.case.read_text())
            if spec.get("level") != args.level:
                raise Failure(f"{args.case} is a case for {spec.get('level')}")
            reset_ns = spec.get("reset_ns", reset_ns)
            if "hold_register" in spec:
                edited = work / "netlist_edited.v"
                name = hold_register(netlist, edited, spec["hold_register"])
                print(f"four_state: case {args.case.name}: {name} holds its own output, without reset")
                netlist = edited

        control, data = probe_list(args.level, netlist, lane_netlist)
        write_probes(work / "probes.vh", control, data)
        netlists = [netlist] if args.level == "rtm_lane" else [lane_netlist, netlist]
        count = write_cell_models(netlists, MACRO_MODELS, work / "cells.v")
        top = "four_state_lane_tb" if args.level == "rtm_lane" else "four_state_top_tb"
        sources = [work / "cells.v"] + MACRO_MODELS + netlists + [ROOT / "tests/netlist" / f"{top}.sv"]
        plusargs = [f"+reset_ps={round(reset_ns * 1000)}", f"+reg_reset_ps={round(args.reg_reset_ns * 1000)}",
                    f"+cycles={args.cycles}", f"+out={work / 'probes.txt'}"]
        print(f"four_state: {args.level}, resets {reset_ns:g} ns (rclk_rst_n {args.reg_reset_ns:g} ns at the top), "
              f"{args.cycles} core cycles, {len(control)} control and {len(data)} data probes, {count} cell models")
        sys.stdout.flush()
        times = simulate("icarus", top, ["-I", work] + sources, {}, plusargs, work, args.timeout, "FOUR STATE DONE")

        # judge every sample from the release on
        output = work / "probes.txt"
        if not output.is_file():
            raise Failure(f"the simulation wrote no {output}")
        lines = output.read_text().splitlines()
        if not lines or not lines[0].startswith("release "):
            raise Failure(f"{output}: no release line")
        samples = [line.split() for line in lines[1:]]
        control_bits = sum(item[2] for item in control)
        data_bits = sum(item[2] for item in data)
        if len(samples) != args.cycles or any(len(sample) != 3 or len(sample[1]) != control_bits
                                              or len(sample[2]) != data_bits for sample in samples):
            raise Failure(f"{output}: {len(samples)} samples, expected {args.cycles} of {control_bits} + "
                          f"{data_bits} bits")

        unknown, notes = judge(samples, control, data)
        for note in notes:
            print(f"four_state: note {note}")
        elapsed = time.monotonic() - started
        timing = ", ".join(f"{step} {seconds:.0f} s" for step, seconds in times.items())
        if unknown:
            for name, (cycle, bits) in sorted(unknown.items(), key=lambda item: item[1][0]):
                kind = "control" if any(name == item[0] for item in control) else "qualified data"
                print(f"four_state: {kind} {name} is {bits} at core cycle {cycle} after the reset release")
            print(f"four_state: FAIL {args.level}: {len(unknown)} of {len(control) + len(data)} probed outputs "
                  f"unknown after reset ({timing}, {elapsed:.0f} s in all)")
            return 1
        print(f"four_state: PASS {args.level}: {len(control)} control outputs, and the data they qualify, known in "
              f"all {args.cycles} core cycles after the reset release ({timing}, {elapsed:.0f} s in all)")
        return 0
    except Failure as failure:
        print(f"four_state: FAIL {args.level}: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
