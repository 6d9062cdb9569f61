#!/usr/bin/env python3
# ==========================================================================
# view_merge.py -- one timing view from the setup and the hold session
# ==========================================================================
"""Merge two timing models of the partition written in one session.

write_timing_model gives each input check a single value, computed at the
input transition that the session sets on the port. A slow edge at the pin
lengthens the path inside the partition, which makes a setup value taken
at a fast edge optimistic and a hold value taken at a slow edge optimistic.
The partition's view is therefore written twice: at the slowest edge that
the top's constraints allow at a partition input (setup and recovery
checks taken from it) and at an ideal edge (hold and removal checks taken
from it). Everything else, the clock-to-output arcs included, must be
equal in both files, or the merge fails.

Every input pin with a check gets --max-transition as its max_transition,
the transition at which the setup checks were written.

write_timing_model leaves the session's timing derates out, so each check
is taken at plain delays. --derate names the file that view_derate.tcl
writes for the corner, one line a pin and check ("pin setup|hold rise
fall", ps), and --derate-checks the kinds of check that take the figures
(hold, setup, or both, comma-separated): each such check value is moved
by its figure, the difference between the pin's slack with and without
the level's derates. A check of those kinds without a figure, or a figure
of those kinds without a check, fails the merge.

Usage: view_merge.py --setup SETUP.lib --hold HOLD.lib --max-transition PS
                     --derate DERATE.txt --derate-checks hold --out VIEW.lib
Exit 0 on success, 2 when the files cannot be read or do not match.
"""

import argparse
import re
import sys

CHECK = re.compile(
    r'(timing_type : (?P<kind>\w+);\s*'
    r'rise_constraint\(scalar\) \{\s*values\(")(?P<rise>[-\d.eE+]+)("\);\s*\}\s*'
    r'fall_constraint\(scalar\) \{\s*values\(")(?P<fall>[-\d.eE+]+)("\);)')

NUMBER = re.compile(r"(-?\d+\.\d+(?:[eE][-+]?\d+)?)")
NUMBER_TOLERANCE = 0.01

FROM_HOLD = ("hold_rising", "hold_falling", "removal_rising", "removal_falling")
FROM_SETUP = ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling")


def fail(message):
    print(f"Error: {message}")
    sys.exit(2)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_derate(path):
    """{(pin, check): (rise, fall)} from write_views.tcl's derate file."""
    figures = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("setup", "hold"):
            fail(f"{path} line {number} does not parse: {line}")
        try:
            rise, fall = float(fields[2]), float(fields[3])
        except ValueError:
            fail(f"{path} line {number} does not parse: {line}")
        if (fields[0], fields[1]) in figures:
            fail(f"{path} line {number}: a second figure for {fields[0]} {fields[1]}")
        figures[(fields[0], fields[1])] = (rise, fall)
    if not figures:
        fail(f"{path} has no figure")
    return figures


PIN = re.compile(r'pin\("([^"]+)"\) \{')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--setup", required=True)
    parser.add_argument("--hold", required=True)
    parser.add_argument("--max-transition", required=True, type=float)
    parser.add_argument("--derate", required=True)
    parser.add_argument("--derate-checks", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    moved = set(args.derate_checks.split(","))
    if not moved or not moved <= {"setup", "hold"}:
        fail(f"--derate-checks {args.derate_checks}: hold, setup or both")
    derate = {key: value for key, value in read_derate(args.derate).items() if key[1] in moved}
    if not derate:
        fail(f"{args.derate} has no figure for {args.derate_checks}")
    used = set()
    pins = [(match.start(), match.group(1)) for match in PIN.finditer(read(args.setup))]

    setup = read(args.setup)
    hold = read(args.hold)
    setup_checks = list(CHECK.finditer(setup))
    hold_checks = list(CHECK.finditer(hold))
    if not setup_checks:
        fail(f"{args.setup} has no scalar input check")
    if len(setup_checks) != len(hold_checks):
        fail(f"{len(setup_checks)} input checks in {args.setup}, {len(hold_checks)} in {args.hold}")

    # Outside the check values the two files must be the same text, with
    # numbers equal within NUMBER_TOLERANCE ps (a placed view's
    # clock-to-output tables differed by 0.005 ps between the sessions)
    def skeleton(text):
        return CHECK.sub(lambda m: f"{m.group(1)}R{m.group(4)}F{m.group(6)}", text)
    setup_rest = NUMBER.split(skeleton(setup))
    hold_rest = NUMBER.split(skeleton(hold))
    if len(setup_rest) != len(hold_rest):
        fail("the two views differ outside their input check values")
    worst = 0.0
    for index, (ours, theirs) in enumerate(zip(setup_rest, hold_rest)):
        if index % 2 == 0:
            if ours != theirs:
                fail("the two views differ outside their input check values")
        else:
            worst = max(worst, abs(float(ours) - float(theirs)))
    if worst > NUMBER_TOLERANCE:
        fail(f"the two views differ by {worst:.4f} outside their input check values")

    counts = {"setup": 0, "hold": 0}
    pieces = []
    last = 0
    for ours, theirs in zip(setup_checks, hold_checks):
        kind = ours.group("kind")
        if kind != theirs.group("kind"):
            fail(f"check {kind} in {args.setup} meets {theirs.group('kind')} in {args.hold}")
        if kind in FROM_HOLD:
            source = theirs
            counts["hold"] += 1
        elif kind in FROM_SETUP:
            source = ours
            counts["setup"] += 1
        else:
            fail(f"unknown check type {kind}")
        pin = None
        for start, name in pins:
            if start > ours.start():
                break
            pin = name
        check = "hold" if kind in FROM_HOLD else "setup"
        rise_shift, fall_shift = 0.0, 0.0
        if check in moved:
            if pin is None or (pin, check) not in derate:
                fail(f"no derate figure for the {kind} check of pin {pin}")
            used.add((pin, check))
            rise_shift, fall_shift = derate[(pin, check)]
        rise = float(source.group("rise")) + rise_shift
        fall = float(source.group("fall")) + fall_shift
        pieces.append(setup[last:ours.start()])
        pieces.append(f"{ours.group(1)}{rise:.5f}{ours.group(4)}"
                      f"{fall:.5f}{ours.group(6)}")
        last = ours.end()
    pieces.append(setup[last:])
    unused = sorted(set(derate) - used)
    if unused:
        fail(f"{len(unused)} derate figures without a check, first {unused[0][0]} {unused[0][1]}")

    merged = "".join(pieces)

    # The limit goes to each input pin that carries a check
    limited = 0

    def limit(match):
        nonlocal limited
        body = match.group(0)
        if "max_transition" in body:
            fail(f"pin {match.group(1)} has a max_transition already")
        if not re.search(r"timing_type : (setup|hold|recovery|removal)_", body):
            return body
        limited += 1
        return body.replace("direction : input;",
                            f"direction : input;\n      max_transition : {args.max_transition:.1f};", 1)
    merged = re.sub(r'pin\("([^"]+)"\) \{\s*direction : input;.*?\n    \}', limit, merged, flags=re.S)
    if not limited:
        fail("no input pin with a check")

    with open(args.out, "w") as handle:
        handle.write(merged)
    print(f"view_merge: {counts['setup']} setup and recovery checks from {args.setup}, "
          f"{counts['hold']} hold and removal checks from {args.hold}, "
          f"max_transition {args.max_transition:.1f} on {limited} input pins, "
          f"{len(used)} {args.derate_checks} checks moved by the derates of {args.derate}")


if __name__ == "__main__":
    main()
