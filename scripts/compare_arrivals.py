#!/usr/bin/env python3
"""Hobby-LL clock arrival of a level against the base"""

import argparse
import os
import re
import sys

LIMIT = 10.0
PATTERN = re.compile(r"^INFO (link|mesh)_mean_arrival/(\w+)/(\w+): ([\d.]+) ps")

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="clock check results of the base level")
parser.add_argument("--level", required=True, help="clock check results of the level to compare")
parser.add_argument("--out", required=True, help="table of both levels' mean arrivals")
arguments = parser.parse_args()


def read_means(folder):
    means = {}
    for mode in ("func_f", "func_r"):
        for corner in ("slow", "fast"):
            path = os.path.join(folder, f"{mode}-{corner}.txt")
            if not os.path.exists(path):
                print(f"FAIL arrivals: no clock check result {path}")
                sys.exit(1)
            with open(path) as handle:
                for line in handle:
                    found = PATTERN.match(line)
                    if found:
                        means[(found.group(1), found.group(2), found.group(3))] = float(found.group(4))
    return means


base = read_means(arguments.base)
level = read_means(arguments.level)

# Judge each tree, mode and corner that the base reports
failures = 0
rows = []
for key in sorted(base):
    domain, mode, corner = key
    if key not in level:
        print(f"FAIL arrivals {domain}/{mode}/{corner}: no mean arrival in {arguments.level}")
        failures += 1
        continue
    difference = level[key] - base[key]
    passed = abs(difference) < LIMIT
    failures += not passed
    verdict = "PASS" if passed else "FAIL"
    print(f"{verdict} arrivals {domain}/{mode}/{corner}: {level[key]:.1f} ps against {base[key]:.1f} ps, "
          f"{difference:+.1f} ps, within {LIMIT:.0f} ps")
    rows.append(f"{domain:5} {mode:7} {corner:5} {base[key]:8.1f} {level[key]:8.1f} {difference:+7.1f}")
if len(base) != 8:
    print(f"FAIL arrivals: {len(base)} mean arrivals in {arguments.base}, expected 8")
    failures += 1

with open(arguments.out, "w") as handle:
    handle.write("tree  mode    corner    base    level    diff (ps)\n")
    handle.write("\n".join(rows) + "\n")
print(f"arrivals: {failures} failed, table in {arguments.out}")
sys.exit(1 if failures else 0)
