#!/usr/bin/env python3
"""Run time and peak memory of a command"""

import argparse
import os
import subprocess
import sys
import time


def children_map():
    children = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        children.setdefault(int(fields[1]), []).append(int(entry))
    return children


def tree_rss_kib(root):
    children = children_map()
    total = 0
    pending = [root]
    while pending:
        pid = pending.pop()
        pending.extend(children.get(pid, []))
        try:
            with open(f"/proc/{pid}/status") as status:
                for line in status:
                    if line.startswith("VmRSS:"):
                        total += int(line.split()[1])
        except OSError:
            continue
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--interval", type=float, default=2.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if not args.command:
        parser.error("no command given")

    # Sample the summed resident memory of the command's process tree
    start = time.time()
    process = subprocess.Popen(args.command)
    peak = 0
    while process.poll() is None:
        peak = max(peak, tree_rss_kib(process.pid))
        time.sleep(args.interval)
    minutes = (time.time() - start) / 60.0
    print(f"{args.label}: {minutes:.1f} min, peak memory {peak / 1048576.0:.1f} GiB, exit {process.returncode}",
          flush=True)
    return process.returncode


if __name__ == "__main__":
    sys.exit(main())
