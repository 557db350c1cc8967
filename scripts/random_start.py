#!/usr/bin/env python3
"""Bench runs of the RTL from random start states.

Every variable of the design under test starts at a random two-state value from the seed, so that
the reset tree, the synchronisers and the state machines begin in arbitrary states, not at unknown.
Each run must end with the bench's pass line, with no error from the bench or from an RTL assertion.
"""

import argparse
import json
import pathlib
import subprocess
import sys
import time

PASS_LINE = "BENCH PASS"
TESTS = ["reset_start", "core_reset", "axi_reset", "crossings", "smoke"]
SEEDS = [1, 2, 3, 4]


def fail(message):
    print(f"random_start: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", type=pathlib.Path)
    parser.add_argument("--rtl-root", default=".", type=pathlib.Path,
                        help="folder that holds the design's files, such as a changed copy of the project")
    parser.add_argument("--models", nargs="+", required=True, type=pathlib.Path, help="macro and clock gate models")
    parser.add_argument("--build", required=True, type=pathlib.Path, help="folder for the simulations")
    parser.add_argument("--simulate", required=True, help="simulator hook: HOOK random:SEED TOP FILELIST LOG PLUSARGS")
    parser.add_argument("--tests", nargs="+", default=TESTS)
    parser.add_argument("--seeds", nargs="+", type=int, default=SEEDS)
    args = parser.parse_args()

    # Collect the sources: the design from the RTL root, the bench from the project
    design = json.loads(args.design.read_text())
    project = args.design.resolve().parent
    sources = [(args.rtl_root / name).resolve() for name in design["files"]]
    bench = [(project / name).resolve() for name in design["bench"]["files"]]
    models = [model.resolve() for model in args.models]
    for path in [*models, *sources, *bench]:
        if not path.is_file():
            fail(f"{path} is missing")
    print(f"random_start: {len(sources)} RTL files from {args.rtl_root.resolve()}")

    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    files = build / "files.f"
    files.write_text("\n".join(map(str, [*models, *sources, *bench])) + "\n")

    # Run every test from every seed
    failed = []
    runs = 0
    start = time.time()
    for test in args.tests:
        for seed in args.seeds:
            runs += 1
            log = build / f"{test}.{seed}.log"
            if log.exists():
                log.unlink()
            status = subprocess.run([*args.simulate.split(), f"random:{seed}", design["bench"]["top"], str(files),
                                     str(log), f"+test={test}"]).returncode
            lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
            errors = [line for line in lines if "ERROR" in line or "FAIL" in line]
            passed = status == 0 and PASS_LINE in lines and not errors
            first = errors[0].strip() if errors else ("" if passed else "no pass line")
            print(f"random_start: {test:12s} seed {seed}: {'pass' if passed else 'FAIL'}"
                  f" (status {status}){': ' + first if first else ''}")
            if not passed:
                failed.append(f"{test} seed {seed}")
    print(f"random_start: {runs} runs in {time.time() - start:.0f} s, {len(failed)} failed")
    if runs == 0:
        fail("no run was made")
    if failed:
        fail(", ".join(failed))
    print("random_start: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
