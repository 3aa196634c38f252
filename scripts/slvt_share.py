#!/usr/bin/env python3
"""Share of SLVT cells in the whole block: the top's cells and eight times the lane's."""

import argparse
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
from utilization import CannotRun, DEFAULTS, LANE_LEF, LANES, PLACED, classify, read_layouts

LIMIT = 28.0
SLVT = "_ASAP7_75t_SL"


def count(layout):
    """Placed logic cells (tie cells too), and those of them in SLVT; taps, fill, decap and blocks are left out."""
    cells = slvt = 0
    for master in layout.masters:
        if master["status"] in PLACED and classify(master) == "cell":
            cells += master["count"]
            if master["name"].endswith(SLVT):
                slvt += master["count"]
    return cells, slvt


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lane", default=str(DEFAULTS["rtm_lane"]), help="the lane's .odb, .def or survey .json")
    parser.add_argument("--top", default=str(DEFAULTS["sheriff_rtm"]), help="the top's .odb, .def or survey .json")
    parser.add_argument("--lane-lef", default=str(LANE_LEF), help="the lane's abstract, for a top DEF")
    args = parser.parse_args()
    print("SLVT share: placed logic cells, tie cells included, without taps, fill, decap and macros; "
          f"masters ending {SLVT} are SLVT")
    try:
        lane, top = read_layouts({"rtm_lane": Path(args.lane), "sheriff_rtm": Path(args.top)},
                                 {"sheriff_rtm": [args.lane_lef]})
    except (CannotRun, subprocess.TimeoutExpired) as error:
        print(f"FAIL: the SLVT share can't be counted: {error}")
        print("0 passed, 1 failed")
        return 1
    lane_cells, lane_slvt = count(lane)
    top_cells, top_slvt = count(top)
    rows = [
        (f"rtm_lane ({lane.path})", lane_cells, lane_slvt),
        (f"sheriff_rtm ({top.path})", top_cells, top_slvt),
        (f"block: top + {LANES} x lane", top_cells + LANES * lane_cells, top_slvt + LANES * lane_slvt),
    ]
    for label, cells, slvt in rows:
        share = 100 * slvt / cells if cells else 0.0
        print(f"  {label:<60} {cells:>9,} cells {slvt:>9,} SLVT {share:6.1f}%")
    for layout in (lane, top):
        if layout.unplaced():
            print(f"  note: {layout.unplaced():,} instances of {layout.level} not placed, left out")
    total, slvt = rows[-1][1:]
    if not total or not lane_cells:
        print("FAIL: no placed logic cells were found")
        print("0 passed, 1 failed")
        return 1
    share = 100 * slvt / total
    if share > LIMIT:
        print(f"FAIL: SLVT cells are {share:.1f}% of the block, above {LIMIT:.0f}%")
        print("0 passed, 1 failed")
        return 1
    print(f"SLVT cells are {share:.1f}% of the block, at most {LIMIT:.0f}%")
    print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
