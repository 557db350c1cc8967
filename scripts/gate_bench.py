#!/usr/bin/env python3
"""Runs of a bench of dds on final netlists, at gate level."""

import argparse
import pathlib
import re
import subprocess
import sys
import time

VT_SUFFIX = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b")
PERIOD_NS = 0.68


def fail(message):
    print(f"gate_bench: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="bench source")
    parser.add_argument("--top", required=True, help="bench top module")
    parser.add_argument("--netlists", nargs="+", required=True, help="final netlists of dds")
    parser.add_argument("--runs", nargs="+", required=True, help="plusargs of each run, such as +case=both")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--build", required=True, help="work folder")
    parser.add_argument("--simulate", required=True, help="simulator hook: HOOK gate TOP FILELIST LOG PLUSARGS")
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    failed = 0
    total = 0
    for netlist in map(pathlib.Path, args.netlists):
        if not netlist.is_file():
            fail(f"no netlist {netlist}")

        # Simulate LVT and SLVT cells with the kit's RVT models, which are the only ones
        name = netlist.parent.name + "_" + netlist.stem
        copy = build / f"{name}.v"
        text, count = VT_SUFFIX.subn(r"\1_ASAP7_75t_R", netlist.read_text())
        copy.write_text(text)
        files = build / f"{name}.f"
        files.write_text("\n".join([*map(str, map(pathlib.Path.resolve, map(pathlib.Path, args.models))), str(copy.resolve()),
                                    str(pathlib.Path(args.bench).resolve())]) + "\n")
        print(f"gate_bench: {netlist}: {count} LVT and SLVT cells simulated as RVT")

        for plusargs in args.runs:
            total += 1
            label = re.sub(r"[^A-Za-z0-9]+", "_", plusargs).strip("_")
            log = build / f"{name}_{label}.log"
            log.unlink(missing_ok=True)
            started = time.monotonic()
            status = subprocess.run([*args.simulate.split(), "gate", args.top, str(files), str(log), *plusargs.split(),
                                     f"+period_ns={PERIOD_NS}"]).returncode
            lines = log.read_text().splitlines() if log.is_file() else []
            verdict = "PASS" if status == 0 and lines and lines[-1].strip() == "BENCH PASS" \
                and not any("BENCH FAIL" in line for line in lines) else "FAIL"
            if verdict == "FAIL":
                failed += 1
                reason = next((line for line in lines if "BENCH FAIL" in line), lines[-1] if lines else "no log")
                print(f"gate_bench: {name} {plusargs}: FAIL in {time.monotonic() - started:.1f} s: {reason.strip()}")
            else:
                print(f"gate_bench: {name} {plusargs}: PASS in {time.monotonic() - started:.1f} s")

    if failed:
        fail(f"{failed} of {total} runs failed")
    print(f"gate_bench: PASS, {total} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
