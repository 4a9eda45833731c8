#!/usr/bin/env python3
"""Read a variable of a sign-off level's modes"""

import argparse
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("config")
parser.add_argument("name")
arguments = parser.parse_args()

# Take the value that every mode gives, and stop on a mode without it or on two values
with open(arguments.config, "rb") as handle:
    config = tomllib.load(handle)
modes = config.get("mode", [])
values = {mode.get("name"): mode.get("vars", {}).get(arguments.name) for mode in modes}
if not modes or None in values.values() or len(set(values.values())) != 1:
    print(f"level_vars: {arguments.config} does not give {arguments.name} once for every mode: {values}", file=sys.stderr)
    sys.exit(1)
print(next(iter(values.values())))
