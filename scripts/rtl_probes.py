#!/usr/bin/env python3
"""Run bench tests on the RTL with the bench's RTL-only checks (RTL_PROBES) built in."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
from scan_shift import ROOT, Failure, write_cell_models


def build(work, files, bench, defines):
    """Verilator binary of the bench over the design's files."""
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", bench["top"],
               "-j", "4", "--Mdir", str(work / "obj")]
    command += [f"-D{name}" for name in defines]
    command += [f"+incdir+{ROOT / folder}" for folder in bench.get("inc", [])]
    command += [str(path) for path in files]
    log = work / "build.log"
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, timeout=900)
    if result.returncode != 0:
        raise Failure(f"Verilator build failed, see {log}")
    binary = work / "obj" / f"V{bench['top']}"
    if not binary.exists():
        raise Failure(f"no simulator binary {binary}")
    return binary


def run(binary, work, plusargs, period_ns, seconds):
    """One bench run; it passes when its last line is BENCH PASS and it printed no BENCH FAIL."""
    name = "_".join(arg.lstrip("+").replace("=", "-") for arg in plusargs)
    log = work / f"{name}.log"
    command = [str(binary), *plusargs, f"+period_ns={period_ns}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        raise Failure(f"{name}: no end after {seconds} s")
    log.write_text(result.stdout + result.stderr)
    # Verilator's own report after $finish starts with "- "
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    failures = [line for line in lines if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line]
    for line in failures[:10]:
        print(f"rtl_probes: {name}: {line}")
    if result.returncode != 0:
        raise Failure(f"{name}: simulator exit code {result.returncode}, see {log}")
    if failures or not lines or lines[-1].strip() != "BENCH PASS":
        raise Failure(f"{name}: did not pass, see {log}")
    print(f"rtl_probes: {name}: BENCH PASS")


def patched_copy(files, patch, folder):
    """Copies of the design files with a patch of the repository applied to them."""
    if folder.exists():
        shutil.rmtree(folder)
    copies = []
    for path in files:
        copy = folder / path.relative_to(ROOT)
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(path, copy)
        copies.append(copy)
    result = subprocess.run(["patch", "-p1", "-d", str(folder), "-i", str(patch.resolve())], capture_output=True,
                            text=True)
    if result.returncode != 0:
        raise Failure(f"patch {patch} does not apply: {result.stdout}{result.stderr}")
    return copies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--test", action="append", required=True, help="bench test name, repeatable")
    parser.add_argument("--patch", type=Path, help="build from a copy of the design with this patch applied")
    args = parser.parse_args()

    try:
        design = json.loads((ROOT / "design.json").read_text())
        bench = design["bench"]
        files = [ROOT / name for name in design["files"]]
        if args.patch:
            files = patched_copy(files, args.patch, args.work / "patched")
        files += [ROOT / name for name in bench["files"]]
        for path in files:
            if not path.exists():
                raise Failure(f"missing file {path}")
        period_ns = design["clocks"][0]["period_ns"]

        args.work.mkdir(parents=True, exist_ok=True)
        cells = args.work / "cells.v"
        write_cell_models([path for path in files if path.name.startswith("rtm_cell_")], [], cells)
        files.append(cells)
        binary = build(args.work, files, bench, ["RTL_PROBES"])
        for test in args.test:
            run(binary, args.work, [f"+test={test}"], period_ns, bench.get("seconds", 40) * 3)
    except (Failure, OSError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"rtl_probes: FAIL {error}")
        return 1
    print(f"rtl_probes: PASS {len(args.test)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
