#!/usr/bin/env python3
"""Hold buffers of an ECO level by class against its base"""

import argparse
import re
import sys

# The ECO's cones reach registers and the register port's inputs; no other class may change
TOUCHED = {"functional", "port input"}


def fail(message):
    print(f"FAIL hold classes: {message}", flush=True)
    sys.exit(1)


def read_classes(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    total = re.search(r"^hold classes: (\d+) hold buffers in (\d+) chains$", text, re.M)
    if not total:
        fail(f"{path} has no total line")
    classes = {}
    for line in text.splitlines():
        if line.startswith("hold class:"):
            found = re.match(r"^hold class: (.+?)\s+(\d+) buffers in\s+(\d+) chains$", line)
            if not found:
                fail(f"{path}: cannot read '{line}'")
            classes[found.group(1)] = int(found.group(2))
    if sum(classes.values()) != int(total.group(1)):
        fail(f"{path}: the classes add up to {sum(classes.values())}, not {total.group(1)}")
    return classes


def read_stage(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = re.search(r"^eco: hold buffers added (\d+), removed (\d+)$", text, re.M)
    if not found:
        fail(f"{path} gives no hold buffers added and removed")
    return int(found.group(1)), int(found.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="hold-classes log of the base")
    parser.add_argument("--level", required=True, help="hold-classes log of the ECO level")
    parser.add_argument("--stage", required=True, help="log of the ECO stage")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    base = read_classes(arguments.base)
    level = read_classes(arguments.level)
    added, removed = read_stage(arguments.stage)
    lines = [f"{'class':30s} {'base':>6s} {'ECO':>6s} {'change':>7s}"]
    failures = []
    for name in sorted(set(base) | set(level)):
        before = base.get(name, 0)
        after = level.get(name, 0)
        lines.append(f"{name:30s} {before:6d} {after:6d} {after - before:+7d}")
        if name not in TOUCHED and after != before:
            failures.append(f"{name} changed from {before} to {after}, and the ECO touches no such path")
    change = sum(level.values()) - sum(base.values())
    lines.append(f"{'all':30s} {sum(base.values()):6d} {sum(level.values()):6d} {change:+7d}")
    lines.append(f"ECO stage: {added} hold buffers added, {removed} removed")
    if change != added - removed:
        failures.append(f"the total changed by {change:+d}, but the ECO stage added {added} and removed {removed}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    for failure in failures:
        print(f"FAIL hold classes: {failure}", flush=True)
    if failures:
        sys.exit(1)
    print("PASS hold classes: only the classes that the ECO touches changed, by what its stage added and removed", flush=True)


if __name__ == "__main__":
    main()
