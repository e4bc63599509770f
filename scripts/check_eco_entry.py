#!/usr/bin/env python3
"""Routed database at the ECO's entry."""

import argparse
import re
import sys

# The routed database must reach the ECO within 0.1 ns of the period, with no slew or capacitance miss
WORST_SETUP_NS = -0.1


def log(text):
    print(f"check_eco_entry: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the ECO stage's report (reports/eco.rpt)")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            text = handle.read()
    except OSError as error:
        log(f"cannot read {args.report} ({error})")
        return 2
    counts = re.search(r"^before: setup (\d+) hold (\d+) slew (\d+) capacitance (\d+)$", text, re.M)
    slacks = re.search(r"^before: worst setup (-?[\d.]+) ns, worst hold (-?[\d.]+) ns$", text, re.M)
    if not counts or not slacks:
        log(f"{args.report} has no 'before:' lines of misses and slack")
        return 2

    # Judge the entry
    setup, hold, slew, capacitance = (int(value) for value in counts.groups())
    worst_setup, worst_hold = (float(value) for value in slacks.groups())
    log(f"{args.report}: worst setup {worst_setup:+.3f} ns, worst hold {worst_hold:+.3f} ns; "
        f"{setup} setup, {hold} hold, {slew} slew and {capacitance} capacitance misses")
    faults = []
    if worst_setup < WORST_SETUP_NS:
        faults.append(f"worst setup {worst_setup:+.3f} ns is below {WORST_SETUP_NS:+.1f} ns")
    if slew:
        faults.append(f"{slew} slew misses")
    if capacitance:
        faults.append(f"{capacitance} capacitance misses")
    if faults:
        log(f"FAIL ({'; '.join(faults)})")
        return 1
    log(f"PASS (within {-WORST_SETUP_NS:.1f} ns of the period, no slew or capacitance miss)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
