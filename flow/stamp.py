#!/usr/bin/env python3
"""Keep a flow stage's results while the content of its inputs is unchanged.

ORFS decides by file dates, and a fresh checkout is newer than any result kept
in build/. Each stage records a digest of its inputs after it has run. Before the
next run, results whose digest still matches are touched in order, so that make
takes them as current, and results whose digest differs are removed.
"""

import argparse
import hashlib
import os
import sys
import time


def section(path, title):
    """Lines of one '# Title' section of a makefile, up to the next such heading."""
    lines = []
    inside = False
    previous = ""
    with open(path) as handle:
        for line in handle:
            text = line[2:].strip()
            heading = (line.startswith("# ") and not previous.strip() and "." not in text
                       and len(text.split()) <= 4)
            if heading:
                inside = text == title
            if inside:
                lines.append(line)
            previous = line
    if not lines:
        raise SystemExit(f"stamp: no section '{title}' in {path}")
    return "".join(lines).encode()


def digest(inputs):
    hasher = hashlib.sha1()
    for item in inputs:
        if ":" in item:
            path, title = item.split(":", 1)
            content = section(path, title)
        else:
            path = item
            if not os.path.isfile(path):
                raise SystemExit(f"stamp: input {path} is missing")
            with open(path, "rb") as handle:
                content = handle.read()
        hasher.update(item.encode() + b"\0" + content + b"\0")
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "record"])
    parser.add_argument("--state", required=True, help="digest file of the stage")
    parser.add_argument("--inputs", nargs="+", required=True,
                        help="files, or FILE:Title for one section of a makefile")
    parser.add_argument("--outputs", nargs="*", default=[], help="results in the order the stage writes them")
    args = parser.parse_args()

    current = digest(args.inputs)
    stage = os.path.basename(args.state)

    # A stage records the inputs it started from, so that an edit made while it runs makes it stale.
    pending = args.state + ".pending"
    if args.action == "record":
        if os.path.isfile(pending):
            with open(pending) as handle:
                current = handle.read().strip()
            os.remove(pending)
        with open(args.state, "w") as handle:
            handle.write(current + "\n")
        return 0

    recorded = None
    if os.path.isfile(args.state):
        with open(args.state) as handle:
            recorded = handle.read().strip()
    present = [path for path in args.outputs if os.path.exists(path)]

    if recorded == current and len(present) == len(args.outputs):
        now = time.time_ns()
        for step, path in enumerate(args.outputs):
            stamp = now + step * 1_000_000
            os.utime(path, ns=(stamp, stamp))
        if os.path.exists(pending):
            os.remove(pending)
        print(f"{stage}: inputs unchanged, results kept")
        return 0

    for path in present:
        os.remove(path)
    if os.path.exists(args.state):
        os.remove(args.state)
    with open(pending, "w") as handle:
        handle.write(current + "\n")
    print(f"{stage}: inputs changed or results incomplete, {len(present)} results removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
