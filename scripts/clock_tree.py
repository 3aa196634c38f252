#!/usr/bin/env python3
"""Measure the clock trees of the routed block across the hierarchy: CCLK over the block, each lane's own clock."""

import argparse
import sys
from pathlib import Path

sys.dont_write_bytecode = True
import flat_timing
from flat_timing import BUILD, LANE_NAME, LANES, CannotRun, Facts, Inputs, Session

MODES = ("f200", "f100")
LANE_CLOCKS = {"f200": ("LCLK_F", "lclk_f"), "f100": ("LCLK_S", "lclk_s")}
CCLK_SKEW = 100.0
CCLK_INSERTION = 595.0
LANE_SKEW = 80.0
LANE_INSERTION = 714.0
MACROS = 17
MACRO_PREFIX = "fakeram7_"
# the lane's clock mux, whose own registers are clocked ahead of it
MUX = "/u_clk_mux."

MEASURE = ("arrival: sta's late arrival of the rising clock edge at each register or macro clock pin (get_property "
           "arrival_max_rise), propagated, with the SDC's derates and its driving cell at the clock port; skew is the "
           "spread of these arrivals, insertion the latest of them less the arrival at the block pin")


def read_dump(path):
    """{clock: [(pin, cell, late, early)]} and {port: late} from a session's clock_pins.tsv."""
    pins = {}
    ports = {}
    problems = []
    shared = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError:
        return pins, ports, [f"{path} is missing"]
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 5:
            problems.append(f"{path}:{number} can't be read: {line!r}")
            continue
        clock, pin, cell, late, early = fields
        try:
            late, early = float(late), float(early)
        except ValueError:
            problems.append(f"{path}:{number}: {pin} has no arrival ({fields[3]})")
            continue
        if clock == "port":
            ports[pin] = late
            continue
        clocks = clock.split(",")
        if len(clocks) > 1:
            shared.append(f"{pin} by {' and '.join(clocks)}")
        for name in clocks:
            pins.setdefault(name, []).append((pin, cell, late, early))
    if shared:
        problems.append(f"{len(shared)} clock pins are reached by more than one clock, so their arrivals are not one "
                        f"clock's (the first: {shared[0]})")
    return pins, ports, problems


def where(pin, cell):
    if cell.startswith(MACRO_PREFIX):
        return "macro"
    found = LANE_NAME.match(pin)
    return f"lane {found.group(1)}" if found else "top"


def spread(rows):
    arrivals = [late for _, _, late, _ in rows]
    return min(arrivals), max(arrivals)


def evaluate(mode, corner, pins, ports):
    """Table rows and misses for one mode and corner."""
    table = []
    problems = []

    def row(clock, part, rows, port, skew_target, insertion_target):
        low, high = spread(rows)
        skew = high - low
        insertion = high - ports[port] if port in ports else None
        result = "-"
        if skew_target is not None:
            misses = []
            if skew > skew_target:
                misses.append(f"skew {skew:.1f} ps over {skew_target:.0f}")
            if insertion is None:
                misses.append(f"no arrival at the block pin {port}")
            elif insertion > insertion_target:
                misses.append(f"insertion {insertion:.1f} ps over {insertion_target:.0f}")
            result = "MISS" if misses else "met"
            problems.extend(f"{mode} {corner} {clock} {part}: {miss}" for miss in misses)
        table.append((mode, corner, clock, part, len(rows), low, high, skew, insertion,
                      "-" if skew_target is None else f"{skew_target:.0f}/{insertion_target:.0f}", result))

    core = pins.get("CCLK", [])
    parts = {}
    for entry in core:
        parts.setdefault(where(entry[0], entry[1]), []).append(entry)
    expected = ["top", "macro"] + [f"lane {k}" for k in range(LANES)]
    for part in expected:
        if not parts.get(part):
            problems.append(f"{mode} {corner} CCLK reaches no register clock pin in the {part}")
    if len(parts.get("macro", [])) != MACROS:
        problems.append(f"{mode} {corner} CCLK reaches {len(parts.get('macro', []))} macro clock pins, not {MACROS}")
    if core:
        row("CCLK", "block", core, "cclk", CCLK_SKEW, CCLK_INSERTION)
        for part in expected:
            if parts.get(part):
                row("CCLK", part, parts[part], "cclk", None, None)

    clock, port = LANE_CLOCKS[mode]
    for k in range(LANES):
        rows = [entry for entry in pins.get(clock, [])
                if where(entry[0], entry[1]) == f"lane {k}" and MUX not in entry[0]]
        if rows:
            row(clock, f"lane {k}", rows, port, LANE_SKEW, LANE_INSERTION)
        else:
            problems.append(f"{mode} {corner} {clock} reaches no register behind the clock mux of lane {k}")
    return table, problems


def print_table(table):
    print(f"{'mode':<5} {'corner':<6} {'clock':<7} {'part':<7} {'pins':>7} {'min ps':>8} {'max ps':>8} {'skew':>7} "
          f"{'insertion':>9} {'target':>8} result")
    for mode, corner, clock, part, count, low, high, skew, insertion, target, result in table:
        shown = "-" if insertion is None else f"{insertion:.1f}"
        print(f"{mode:<5} {corner:<6} {clock:<7} {part:<7} {count:>7,} {low:>8.1f} {high:>8.1f} {skew:>7.1f} "
              f"{shown:>9} {target:>8} {result}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    flat_timing.add_input_arguments(parser)
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--flat", default=str(BUILD / "flat"),
                        help="flat_timing.py's folder, whose sessions are reused where they read the same inputs")
    parser.add_argument("--out", default=str(BUILD / "clock"))
    parser.add_argument("--arrivals", help="judge this clock_pins.tsv for one mode and corner, and run nothing")
    args = parser.parse_args()
    print(MEASURE)
    try:
        modes = flat_timing.pick(args.modes, MODES, "mode")
        corners = flat_timing.pick(args.corners, flat_timing.CORNERS, "corner")
        if args.arrivals:
            if len(modes) != 1 or len(corners) != 1:
                raise CannotRun("--arrivals needs exactly one mode and one corner")
            dumps = [(modes[0], corners[0], Path(args.arrivals), None)]
            limit = None
            print("clock-path slew: not read, since only arrivals are judged")
        else:
            inputs = Inputs(args)
            inputs.check(corners)
            limit = flat_timing.slew_limit([inputs.sdc, inputs.lane_sdc])
            if limit is None:
                print("clock-path slew: no limit is set (no set_max_transition -clock_path in the constraints)")
            sessions = []
            reused = []
            for mode in modes:
                for corner in corners:
                    flat = Path(args.flat) / mode / corner
                    if flat_timing.is_current(flat, inputs, corner, True, True, limit, mode):
                        reused.append(Session(flat, mode, corner))
                        reused[-1].status = 0
                        continue
                    session = Session(Path(args.out) / mode / corner, mode, corner)
                    session.prepare(inputs, False, True, limit)
                    sessions.append(session)
            for session in reused:
                print(f"reusing {session.folder}, which read the same inputs")
            if sessions:
                print(f"running {len(sessions)} flat sessions, {args.jobs} at a time")
                sys.stdout.flush()
                flat_timing.run_sessions(sessions, args.jobs, args.timeout)
            dumps = [(s.mode, s.corner, s.folder / "clock_pins.tsv", s) for s in reused + sessions]
    except CannotRun as error:
        print(f"FAIL: the clock trees can't be measured: {error}")
        print("0 passed, 1 failed")
        return 1

    table = []
    problems = []
    for mode, corner, path, session in sorted(dumps, key=lambda dump: (MODES.index(dump[0]), dump[1])):
        if session is not None:
            facts = Facts(session)
            problems.extend(f"{mode} {corner}: {problem}" for problem in facts.problems)
            if limit is not None:
                slew = getattr(facts, "clock_slew", None)
                if slew is None:
                    problems.append(f"{mode} {corner}: the clock-path slew was not read")
                else:
                    count, worst, _ = slew
                    print(f"clock-path slew {mode} {corner}: worst {worst:.1f} ps over {count:,} clock pins, "
                          f"limit {limit:.0f} ps")
                    if worst > limit:
                        problems.append(f"{mode} {corner}: clock-path slew {worst:.1f} ps over {limit:.0f} ps "
                                        f"(pins in {session.folder / 'clock_slew.tsv'})")
        pins, ports, read_problems = read_dump(path)
        problems.extend(read_problems)
        if pins:
            rows, misses = evaluate(mode, corner, pins, ports)
            table.extend(rows)
            problems.extend(misses)
        elif not read_problems:
            problems.append(f"{mode} {corner}: {path} names no clock pin")
    print_table(table)
    for problem in problems:
        print(f"FAIL: {problem}")
    judged = [row for row in table if row[-1] != "-"]
    missed = sum(1 for row in judged if row[-1] == "MISS")
    others = len(problems) > sum(1 for problem in problems if " skew " in problem or " insertion " in problem)
    print(f"{len(judged) - missed} passed, {missed + others} failed")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
