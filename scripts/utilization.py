#!/usr/bin/env python3
"""Utilization of the lane and the top by the specification's definitions, from the final databases."""

import argparse
import concurrent.futures
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "analysis" / "layout"
LANES = 8
MACROS = {"fakeram7_256x256": 16, "fakeram7_64x256": 1}
TARGETS = {"rtm_lane": 58.0, "sheriff_rtm": 52.0}
# a figure this far below its target is a miss, as in the floorplan check
TOLERANCE = 1.0
DEFAULTS = {"rtm_lane": ROOT / "build/rtm_lane/6_final.odb", "sheriff_rtm": ROOT / "build/sheriff_rtm/6_final.odb"}
LANE_LEF = ROOT / "build/rtm_lane/rtm_lane.lef"
FILL = re.compile(r"^(FILLER|FILL|DECAP)")
TAP = re.compile(r"^TAPCELL")
PLACED = {"PLACED", "FIRM", "LOCKED", "COVER"}


class CannotRun(Exception):
    pass


SURVEY = r"""
proc note {args} { puts "@@ [join $args \t]" }
if {[catch {
  if {@DEF@ eq ""} {
    read_db @ODB@
  } else {
    foreach lef [list @LEFS@] { read_lef $lef }
    read_def @DEF@
  }
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  proc box {rect} {
    global dbu
    return [list [expr {[$rect xMin] / $dbu}] [expr {[$rect yMin] / $dbu}] [expr {[$rect xMax] / $dbu}] \
      [expr {[$rect yMax] / $dbu}]]
  }
  note design [$block getName]
  note core {*}[box [$block getCoreArea]]
  note die {*}[box [$block getDieArea]]
  set counts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set status [$inst getPlacementStatus]
    dict incr counts [list [$master getName] $status]
    if {[$master isBlock]} { note block [$inst getName] [$master getName] $status {*}[box [$inst getBBox]] }
  }
  dict for {key count} $counts {
    lassign $key name status
    set master [[ord::get_db] findMaster $name]
    note master $name [$master getType] $status $count [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
} message]} {
  note error [string map {\n { }} $message]
  exit 1
}
"""


def tcl_word(text):
    text = str(text)
    if any(c in text for c in "{}\\\n"):
        raise CannotRun(f"path {text!r} can't be passed to Tcl")
    return "{" + text + "}"


def kit_lefs():
    script = f"source {tcl_word(ROOT / 'flow/lib/kit.tcl')}\n" \
             "puts [join [concat [list $kit_tech_lef] $kit_cell_lefs [kit_macro_lefs]] \\n]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise CannotRun(f"flow/lib/kit.tcl gave no LEF list: {result.stderr.strip()}")
    return result.stdout.split()


class Layout:
    """What a database or DEF holds: outline, blocks, and instances by master."""

    def __init__(self, level, path, lefs=()):
        self.level = level
        self.path = Path(path)
        self.lefs = list(lefs)
        self.blocks = []
        self.masters = []

    def read(self):
        if not self.path.is_file():
            raise CannotRun(f"{self.path} is missing")
        if self.path.suffix == ".json":
            return self.load()
        folder = BUILD / self.level / Path(sys.argv[0]).stem
        folder.mkdir(parents=True, exist_ok=True)
        is_def = self.path.suffix == ".def"
        lefs = kit_lefs() + self.lefs if is_def else []
        for lef in lefs:
            if not Path(lef).is_file():
                raise CannotRun(f"LEF {lef} is missing")
        script = SURVEY.replace("@DEF@", tcl_word(self.path.resolve()) if is_def else "{}") \
            .replace("@ODB@", tcl_word(self.path.resolve())) \
            .replace("@LEFS@", " ".join(tcl_word(lef) for lef in lefs))
        (folder / "survey.tcl").write_text(script)
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "survey.tcl"],
                                cwd=folder, capture_output=True, text=True, timeout=1800)
        (folder / "survey.log").write_text(result.stdout + result.stderr)
        for line in result.stdout.splitlines():
            if not line.startswith("@@ "):
                continue
            kind, *fields = line[3:].split("\t")
            if kind == "error":
                raise CannotRun(f"{self.path}: {fields[0]}")
            if kind == "design":
                self.design = fields[0]
            elif kind in ("core", "die"):
                setattr(self, kind, [float(value) for value in fields])
            elif kind == "block":
                name, master, status = fields[:3]
                self.blocks.append({"name": name, "master": master, "status": status,
                                    "box": [float(value) for value in fields[3:]]})
            elif kind == "master":
                name, kind_of, status, count, area = fields
                self.masters.append({"name": name, "type": kind_of, "status": status, "count": int(count),
                                     "area": float(area)})
        if result.returncode or not hasattr(self, "core"):
            raise CannotRun(f"{self.path} could not be read; see {folder / 'survey.log'}")
        if self.design != self.level:
            raise CannotRun(f"{self.path} holds {self.design}, not {self.level}")
        survey = {"design": self.design, "source": str(self.path), "core": self.core, "die": self.die,
                  "blocks": self.blocks, "masters": self.masters}
        (folder / "survey.json").write_text(json.dumps(survey, indent=1))
        return self

    def load(self):
        """A survey written by an earlier read, or made up for a test."""
        try:
            survey = json.loads(self.path.read_text())
            self.design = survey["design"]
            self.core = [float(value) for value in survey["core"]]
            self.die = [float(value) for value in survey["die"]]
            self.blocks = survey["blocks"]
            self.masters = survey["masters"]
            for master in self.masters:
                absent = {"name", "type", "status", "count", "area"} - set(master)
                if absent:
                    raise KeyError(", ".join(sorted(absent)))
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise CannotRun(f"{self.path} is no layout survey: {type(error).__name__}: {error}")
        if self.design != self.level:
            raise CannotRun(f"{self.path} holds {self.design}, not {self.level}")
        return self

    def tally(self, kind):
        """Count and area of placed instances of one kind: cell, tap, fill or macro."""
        count = area = 0
        for master in self.masters:
            if master["status"] in PLACED and classify(master) == kind:
                count += master["count"]
                area += master["count"] * master["area"]
        return count, area

    def unplaced(self):
        return sum(master["count"] for master in self.masters if master["status"] not in PLACED)


def classify(master):
    if master["type"].startswith("BLOCK"):
        return "macro"
    if master["type"] == "CORE_SPACER" or FILL.match(master["name"]):
        return "fill"
    if master["type"].startswith(("CORE_WELLTAP", "ENDCAP")) or TAP.match(master["name"]):
        return "tap"
    return "cell"


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def read_layouts(paths, lefs):
    # The lane's abstract is read with a top DEF where it exists; a DEF that needs it fails to read without it.
    lefs = {level: [lef for lef in found if Path(lef).is_file()] for level, found in lefs.items()}
    layouts = [Layout(level, path, lefs.get(level, ())) for level, path in paths.items()]
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        return list(pool.map(Layout.read, layouts))


def lane_figures(layout):
    problems = []
    cells, cell_area = layout.tally("cell")
    taps, tap_area = layout.tally("tap")
    fill, fill_area = layout.tally("fill")
    if layout.blocks:
        problems.append(f"the lane holds {len(layout.blocks)} blocks, which its utilization does not define")
    core = area(layout.core)
    lines = [
        f"  standard cells   {cells + taps:>9,}  {cell_area + tap_area:>12,.1f} um2  (of them taps {taps:,}, "
        f"{tap_area:,.1f} um2)",
        f"  left out         {fill:>9,}  {fill_area:>12,.1f} um2  fill and decap",
        f"  core                        {core:>12,.1f} um2",
    ]
    return 100 * (cell_area + tap_area) / core, lines, problems


def top_figures(layout):
    problems = []
    cells, cell_area = layout.tally("cell")
    taps, tap_area = layout.tally("tap")
    fill, fill_area = layout.tally("fill")
    lanes = [block for block in layout.blocks if block["master"] == "rtm_lane"]
    if len(lanes) != LANES:
        problems.append(f"{len(lanes)} lanes placed, not {LANES}")
    macro_area = 0.0
    for master, expected in MACROS.items():
        found = [block for block in layout.blocks if block["master"] == master]
        if len(found) != expected:
            problems.append(f"{len(found)} {master} placed, not {expected}")
        macro_area += sum(area(block["box"]) for block in found)
    others = [block for block in layout.blocks if block["master"] not in MACROS and block["master"] != "rtm_lane"]
    if others:
        problems.append(f"blocks that the definition does not name: {', '.join(b['name'] for b in others)}")
    core = area(layout.core)
    lane_area = sum(overlap(lane["box"], layout.core) for lane in lanes)
    free = core - lane_area
    lines = [
        f"  top cells        {cells + taps:>9,}  {cell_area + tap_area:>12,.1f} um2  (of them taps {taps:,}, "
        f"{tap_area:,.1f} um2)",
        f"  macros           {sum(MACROS.values()):>9,}  {macro_area:>12,.1f} um2",
        f"  left out         {fill:>9,}  {fill_area:>12,.1f} um2  fill and decap",
        f"  core                        {core:>12,.1f} um2",
        f"  lanes            {len(lanes):>9,}  {lane_area:>12,.1f} um2  inside the core",
        f"  core less lanes             {free:>12,.1f} um2",
    ]
    return 100 * (cell_area + tap_area + macro_area) / free, lines, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("levels", nargs="*", help="rtm_lane, sheriff_rtm or both (default: both)")
    parser.add_argument("--lane", default=str(DEFAULTS["rtm_lane"]), help="the lane's .odb, .def or survey .json")
    parser.add_argument("--top", default=str(DEFAULTS["sheriff_rtm"]), help="the top's .odb, .def or survey .json")
    parser.add_argument("--lane-lef", default=str(LANE_LEF), help="the lane's abstract, for a top DEF")
    parser.add_argument("--figures-only", action="store_true",
                        help="print the figures and a missed target, and exit 0 unless a layout can't be read")
    args = parser.parse_args()
    levels = args.levels or list(TARGETS)
    for level in levels:
        if level not in TARGETS:
            parser.error(f"unknown level {level}")
    paths = {level: Path(args.lane if level == "rtm_lane" else args.top) for level in levels}
    print("utilization: cell area (taps counted, fill and decap left out) over the core; at the top, top cells "
          "and macros over the core less the lanes; a figure above its target is met, since the tree and repair "
          "add cells after floorplanning")
    try:
        layouts = read_layouts(paths, {"sheriff_rtm": [args.lane_lef]})
    except (CannotRun, subprocess.TimeoutExpired) as error:
        print(f"FAIL: utilization can't be measured: {error}")
        print("0 passed, 1 failed")
        return 1
    failed = misses = 0
    for layout in layouts:
        figure, lines, problems = (lane_figures if layout.level == "rtm_lane" else top_figures)(layout)
        target = TARGETS[layout.level]
        print(f"{layout.level}  ({layout.path})")
        for line in lines:
            print(line)
        unplaced = layout.unplaced()
        if unplaced:
            print(f"  note: {unplaced:,} instances not placed, left out")
        missed = figure < target - TOLERANCE
        print(f"  utilization      {figure:.1f}%, target {target:.0f}%, {'MISS' if missed else 'met'}")
        for problem in problems:
            print(f"  FAIL: {problem}")
        if missed:
            print(f"  {'note' if args.figures_only else 'FAIL'}: {layout.level} utilization {figure:.1f}% is more than "
                  f"{TOLERANCE:.0f} point below its target of {target:.0f}%")
        failed += bool(problems) or (missed and not args.figures_only)
        misses += missed
    if args.figures_only and not failed:
        print(f"figures only: {len(layouts) - misses} targets met, {misses} missed")
        return 0
    print(f"{len(layouts) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
