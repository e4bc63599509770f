#!/usr/bin/env python3
"""Clock gate check on the workload run"""

import argparse
import math
import re
import sys

BENCH_SCOPE = "thornbill_ecc_tb.dut."
CEILINGS_HEADER = """\
# Clock gate ceilings for the gating check
#
# Each line gives a clock_gate instance, the share of its input clock's rising edges that it passed in a
# clean workload run, and the share that it may pass (the measured share plus {margin:.2f}, at most 1).
# Regenerate with make gating-ceilings after a change to the gates or their enables.
"""


def read_run(log_path):
    gates = {}
    loads = {}
    passed = failed = False
    with open(log_path) as log:
        for line in log:
            if line.startswith("BENCH PASS"):
                passed = True
            elif line.startswith(("BENCH FAIL", "ERROR", "FATAL")):
                failed = True
            words = line.split()
            if words[:2] == ["GATING", "gate"]:
                path = re.sub(r"\.u_gate_counter$", "", words[2])
                counts = [int(word) for word in words[3:9]]
                gates[path.removeprefix(BENCH_SCOPE)] = dict(zip(
                    ("input", "passed", "enable", "test", "unasked", "shut"), counts))
            elif words[:2] == ["GATING", "load"]:
                counts = [int(word) for word in words[4:8]]
                entry = dict(zip(("enable", "loads", "unasked", "shut"), counts), signal=words[3])
                loads[words[2].removeprefix(BENCH_SCOPE)] = entry
    return gates, loads, passed and not failed


def read_ceilings(path):
    ceilings = {}
    with open(path) as lines:
        for line in lines:
            words = line.split("#")[0].split()
            if words:
                ceilings[words[0]] = float(words[2])
    return ceilings


def read_listing(path):
    instances = set()
    with open(path) as lines:
        for line in lines:
            words = line.rstrip("\n").split("\t")
            instances.add(words[1])
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--gates", required=True, help="clock_gate instances found in the RTL text")
    parser.add_argument("--ceilings", required=True)
    parser.add_argument("--write-ceilings", action="store_true")
    parser.add_argument("--margin", type=float, default=0.02)
    options = parser.parse_args()

    gates, loads, bench_passed = read_run(options.log)
    faults = []
    if not bench_passed:
        faults.append(f"the workload run did not pass (no BENCH PASS, or an error), log {options.log}")
    if not gates:
        faults.append(f"no clock gate reported its counts, log {options.log}")

    # Every instance that ran must be one that the text scan saw, so that no load probe is missed
    listed = read_listing(options.gates)
    for path in gates:
        if path.rsplit(".", 1)[-1] not in listed:
            faults.append(f"{path}: a clock_gate instance that the RTL scan did not find")
    for path in loads:
        if path not in gates:
            faults.append(f"{path}: a load probe with no clock gate counter")

    ceilings = {} if options.write_ceilings else read_ceilings(options.ceilings)
    rows = []
    for path, count in gates.items():
        load = loads.get(path)
        enable = load["enable"] if load else count["enable"]
        unasked = load["unasked"] if load else count["unasked"]
        shut = load["shut"] if load else count["shut"]
        share = count["passed"] / count["input"] if count["input"] else 0.0
        verdict = []

        # A gate passes only the edges that its functional enable or test enable asks for
        if unasked:
            asked = enable + count["test"]
            signal = load["signal"] if load else "enable"
            faults.append(f"{path}: passes {count['passed']} edges, {unasked} more than its enable ({signal}) "
                          f"and test enable ask for ({asked})")
            verdict.append("open")
        if shut:
            faults.append(f"{path}: shut at {shut} edges on which its enable was high")
            verdict.append("shut")
        if not options.write_ceilings:
            if path not in ceilings:
                faults.append(f"{path}: not listed in {options.ceilings}; run make gating-ceilings")
                verdict.append("unlisted")
            elif share > ceilings[path]:
                faults.append(f"{path}: passes {share:.4f} of its input edges, above its ceiling of "
                              f"{ceilings[path]:.4f}")
                verdict.append("ceiling")
        rows.append((path, count["input"], count["passed"], share, enable,
                     str(load["loads"]) if load else "-",
                     f"{ceilings[path]:.4f}" if path in ceilings else "-",
                     ",".join(verdict) or "ok"))
    for path in ceilings:
        if path not in gates:
            faults.append(f"{path}: listed in {options.ceilings} but not in the design; run make gating-ceilings")

    # Print the table
    width = max([len(row[0]) for row in rows] + [4])
    print(f"{'gate':<{width}}  {'input':>8}  {'passed':>8}  {'share':>6}  {'enable':>8}  {'loads':>8}  "
          f"{'ceiling':>7}  result")
    for path, inputs, passed, share, enable, bank_loads, ceiling, verdict in rows:
        print(f"{path:<{width}}  {inputs:>8}  {passed:>8}  {share:>6.4f}  {enable:>8}  {bank_loads:>8}  "
              f"{ceiling:>7}  {verdict}")
    total_input = sum(row[1] for row in rows)
    total_passed = sum(row[2] for row in rows)
    if total_input:
        print(f"{len(rows)} gates, {len(loads)} with a named load, {total_passed} of {total_input} input edges "
              f"passed ({total_passed / total_input:.4f})")

    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"check-gating: FAIL, {len(faults)} faults")
        return 1

    # Write the ceilings from this clean run
    if options.write_ceilings:
        with open(options.ceilings, "w") as output:
            output.write(CEILINGS_HEADER.format(margin=options.margin))
            output.write(f"{'# gate':<{width}}  measured  ceiling\n")
            for path, inputs, passed, share, *rest in sorted(rows):
                ceiling = min(1.0, math.ceil((share + options.margin) * 10000) / 10000)
                output.write(f"{path:<{width}}  {share:8.4f}  {ceiling:7.4f}\n")
        print(f"gating-ceilings: wrote {len(rows)} ceilings to {options.ceilings}, margin {options.margin:.2f}")
        return 0

    print(f"check-gating: PASS, {len(rows)} gates within their enables and ceilings")
    return 0


if __name__ == "__main__":
    sys.exit(main())
