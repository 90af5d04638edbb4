#!/usr/bin/env python3
"""Windows of a layout that passing sign-off DRC draws have judged

Sign-off's DRC judges a sample of the die's windows in each run, and --seed draws another sample. Given
a GDS and the folders of sign-off runs on it, this lists the windows that the passing runs drew
together and the ones that none drew, on the grid that eco/eco_windows.py reads from the window files.
With --reference, runs on a second GDS of the same die count for every window where the two GDS files
are equal (the frozen top's draws for the ECO's unchanged windows).

A run counts only if its report gives the drc check as passed; any other run stops the script. It
judges no rule.

usage: drc_union.py GDS RUN... [--reference REFERENCE.gds RUN...]
"""
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
import eco_windows  # noqa: E402


def passed_draw(folder):
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        sys.exit(f"drc_union: no report in {folder}")
    with open(report) as handle:
        checks = json.load(handle).get("checks", {})
    status = checks.get("drc", {}).get("status")
    if status != "pass":
        sys.exit(f"drc_union: the drc check of {folder} is '{status}', not a pass")
    return os.path.join(folder, "drc")


def main():
    args = sys.argv[1:]
    if len(args) < 2:
        sys.exit(__doc__)
    reference, reference_runs = None, []
    if "--reference" in args:
        at = args.index("--reference")
        reference, reference_runs = args[at + 1], args[at + 2:]
        args = args[:at]
        if not reference_runs:
            sys.exit("drc_union: --reference names no run")
    gds, runs = args[0], args[1:]

    layout, top = eco_windows.load(gds)
    die = top.dbbox()
    shape = eco_windows.grid(die)
    columns, rows, width, height = shape
    total = columns * rows
    print(f"drc_union: {gds}: die {die.width():.3f} x {die.height():.3f} um, {columns} x {rows} windows "
          f"of {width:.3f} x {height:.3f} um")

    judged = set()
    for folder in runs:
        drawn = eco_windows.drawn_windows(passed_draw(folder), die, shape)
        new = drawn - judged
        judged |= drawn
        print(f"drc_union: {folder}: pass, {len(drawn)} windows drawn, {len(new)} new, {len(judged)} so far")

    if reference:
        _, ref_shape, changed, _ = eco_windows.changed_windows(reference, gds)
        if ref_shape != shape:
            sys.exit("drc_union: the reference has another window grid")
        print(f"drc_union: {len(changed)} windows differ from {reference}; its runs count for the other "
              f"{total - len(changed)}")
        for folder in reference_runs:
            drawn = eco_windows.drawn_windows(passed_draw(folder), die, shape) - changed
            new = drawn - judged
            judged |= drawn
            print(f"drc_union: {folder}: pass, {len(drawn)} equal windows drawn, {len(new)} new, "
                  f"{len(judged)} so far")

    missing = sorted({(c, r) for c in range(columns) for r in range(rows)} - judged)
    print(f"drc_union: {len(judged)} of {total} windows judged by a passing draw; not drawn "
          f"({len(missing)}): " + (" ".join(f"{c},{r}" for c, r in missing) or "none"))
    sys.exit(0 if not missing else 1)


if __name__ == "__main__":
    main()
