#!/usr/bin/env python3
"""Hold the static IR drop of the lane and the top to their shares of the block's budget."""

import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMITS = {"rtm_lane": 1.0, "sheriff_rtm": 2.0}
TOTAL = 3.0
FIGURE = "ir_drop_pct"


class Missing(Exception):
    pass


def drop(path, level):
    """The run's drop in percent of the supply, with the verdict of its ir check."""
    try:
        report = json.loads(Path(path).read_text())
    except OSError as error:
        raise Missing(f"{path} can't be read: {error.strerror}")
    except ValueError as error:
        raise Missing(f"{path} is not JSON: {error}")
    if report.get("name") != level:
        raise Missing(f"{path} is the report of {report.get('name')!r}, not {level}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        reason = "was not run" if "ir" in report.get("not_run", []) else "is not in the report"
        raise Missing(f"{path}: the ir check {reason}")
    value = report.get("figures", {}).get(FIGURE)
    inner = check.get("figures", {}).get(FIGURE, {})
    inner = inner.get("value") if isinstance(inner, dict) else inner
    if value is None:
        value = inner
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise Missing(f"{path} gives no {FIGURE}")
    if inner is not None and inner != value:
        raise Missing(f"{path} gives {FIGURE} {value} in its figures and {inner} in its ir check")
    return float(value), check.get("status", "?"), report.get("verdict", "?")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lane", default=str(ROOT / "build/signoff/rtm_lane/report.json"),
                        help="the lane's sign-off report.json")
    parser.add_argument("--top", default=str(ROOT / "build/signoff/sheriff_rtm/report.json"),
                        help="the top's sign-off report.json")
    args = parser.parse_args()
    problems = []
    drops = {}
    print(f"IR drop split: lane at most {LIMITS['rtm_lane']:.0f}%, top at most {LIMITS['sheriff_rtm']:.0f}%, "
          f"their sum at most {TOTAL:.0f}% of the supply")
    for level, path in (("rtm_lane", args.lane), ("sheriff_rtm", args.top)):
        try:
            value, status, verdict = drop(path, level)
        except Missing as error:
            problems.append(str(error))
            continue
        drops[level] = value
        print(f"  {level:<12} {value:6.3f}%  limit {LIMITS[level]:.0f}%  (ir check {status}, run {verdict}, {path})")
        if value > LIMITS[level]:
            problems.append(f"{level} drops {value:.3f}%, above its share of {LIMITS[level]:.0f}%")
    if len(drops) == len(LIMITS):
        total = sum(drops.values())
        print(f"  {'sum':<12} {total:6.3f}%  limit {TOTAL:.0f}%")
        if total > TOTAL:
            problems.append(f"the levels drop {total:.3f}% together, above {TOTAL:.0f}%")
    for problem in problems:
        print(f"FAIL: {problem}")
    print(f"{0 if problems else 1} passed, {1 if problems else 0} failed")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
