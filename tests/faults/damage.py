"""Helpers that damage a copy of a built file in place."""

import re
import sys


def edit(path, change, what):
    """Apply a text change to a built file and stop if it matched nothing."""
    with open(path) as handle:
        text = handle.read()
    damaged, count = change(text)
    if count == 0 or damaged == text:
        sys.exit(f"fault: {what}: nothing to change in {path}")
    with open(path, "w") as handle:
        handle.write(damaged)
    print(f"fault: {what} in {path} ({count} changes)")


def pin_entry(name):
    """Pattern of one signal pin of a DEF's PINS section, up to its closing semicolon."""
    return re.compile(rf"(^\s*- {re.escape(name)} \+ NET .*?;)", re.M | re.S)


def components(text, change):
    """Apply a change to the COMPONENTS section of a DEF alone."""
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    body, count = change(text[start:end])
    return text[:start] + body + text[end:], count


def die_area(text):
    """The die's corners, in database units, from a DEF's DIEAREA."""
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        sys.exit("fault: no DIEAREA in the DEF")
    return tuple(int(value) for value in match.groups())
