#!/usr/bin/env python3
"""Four-state reset simulation of the RTL."""

import argparse
import json
import pathlib
import subprocess
import sys
import time

PASS_LINE = "reset_xprop: PASS"


def fail(message):
    print(f"reset_xprop: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", type=pathlib.Path)
    parser.add_argument("--rtl-root", default=".", type=pathlib.Path,
                        help="folder that holds the design's files, such as a changed copy of the project")
    parser.add_argument("--models", nargs="+", required=True, type=pathlib.Path, help="macro and clock gate models")
    parser.add_argument("--bench", required=True, type=pathlib.Path)
    parser.add_argument("--build", required=True, type=pathlib.Path, help="folder for the simulation")
    parser.add_argument("--simulate", required=True, help="simulator hook: HOOK xprop TOP FILELIST LOG")
    args = parser.parse_args()

    # Collect the sources
    design = json.loads(args.design.read_text())
    sources = [(args.rtl_root / name).resolve() for name in design["files"]]
    models = [model.resolve() for model in args.models]
    for path in [*sources, *models, args.bench]:
        if not path.is_file():
            fail(f"{path} is missing")
    print(f"reset_xprop: {len(sources)} RTL files from {args.rtl_root.resolve()}")

    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    files = build / "files.f"
    files.write_text("\n".join(map(str, [*models, *sources, args.bench.resolve()])) + "\n")

    # Run the bench
    log = build / "reset_xprop.log"
    print(f"reset_xprop: simulating in four states, log in {log}")
    start = time.time()
    status = subprocess.run([*args.simulate.split(), "xprop", "reset_xprop_tb", str(files), str(log)]).returncode
    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
    for line in lines:
        if line.startswith("reset_xprop:"):
            print(line)
    print(f"reset_xprop: simulation took {time.time() - start:.0f} s")
    if status != 0 or PASS_LINE not in lines:
        fail(f"the simulation ended with status {status} and no '{PASS_LINE}' line")
    return 0


if __name__ == "__main__":
    sys.exit(main())
