#!/usr/bin/env python3
# Mode variables of a sign-off configuration
import argparse
import re
import sys
import tomllib
from pathlib import Path

NAME = re.compile(r"^[A-Z][A-Z0-9_]*$")
VALUE = re.compile(r"^[0-9A-Za-z_.-]+$")


def read(path, seen):
    if path in seen:
        sys.exit(f"Error: {path} is included twice")
    seen.add(path)
    with open(path, "rb") as source:
        data = tomllib.load(source)
    included = data.get("include", [])
    if isinstance(included, str):
        included = [included]
    modes = list(data.get("mode", []))
    goals = list(data.get("goal", []))
    for name in included:
        more_modes, more_goals = read(Path(name), seen)
        modes += more_modes
        goals += more_goals
    return modes, goals


parser = argparse.ArgumentParser(description="Print the variables that the modes of a configuration set, and the "
                                 "outline goal, as NAME=VALUE.")
parser.add_argument("config", type=Path)
arguments = parser.parse_args()

# Gather every mode's variables
variables = {}
modes, goals = read(arguments.config, set())
for mode in modes:
    for name, value in mode.get("vars", {}).items():
        value = str(value)
        if not NAME.match(name) or not VALUE.match(value):
            sys.exit(f"Error: mode {mode.get('name')} of {arguments.config} sets {name} = {value!r}, "
                     "which is no plain variable")
        if name.endswith("_PS") and not value.isdigit():
            sys.exit(f"Error: {name} = {value!r} in {arguments.config} is no whole number of ps")
        if variables.get(name, value) != value:
            sys.exit(f"Error: the modes of {arguments.config} set {name} to {variables[name]} and {value}")
        variables[name] = value

if not variables:
    sys.exit(f"Error: no mode of {arguments.config} sets a variable")

# Pass the die area goal to the floorplan
for goal in goals:
    if goal.get("figure") == "die_area_um2" and "max" in goal:
        variables["DIE_AREA_LIMIT_UM2"] = str(goal["max"])
print(" ".join(f"{name}={value}" for name, value in sorted(variables.items())))
