#!/usr/bin/env python3
"""Copy a SPEF without the nets that a list names."""

import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    names = {}
    dropped = set()
    kept = 0
    skipping = False
    section = None
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            words = line.split()
            # Map indices to names
            if words and words[0] == "*NAME_MAP":
                section = "map"
            elif section == "map" and words and words[0].startswith("*") and len(words) == 2 \
                    and words[0][1:].isdigit():
                names[words[0]] = plain(words[1])
            elif section == "map" and words and words[0].startswith("*") and not words[0][1:].isdigit():
                section = None
            # Skip each net of the list, from its *D_NET line to its *END
            if words and words[0] in ("*D_NET", "*R_NET"):
                name = names.get(words[1], plain(words[1]))
                skipping = name in wanted
                if skipping:
                    dropped.add(name)
                else:
                    kept += 1
            if not skipping:
                target.write(line)
            if words and words[0] == "*END":
                skipping = False
    missing = wanted - dropped
    print(f"spef_drop_nets: {kept} nets kept, {len(dropped)} dropped, {len(missing)} of the list not in the SPEF")
    if kept == 0:
        sys.exit("spef_drop_nets: no net left in the SPEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
