#!/usr/bin/env python3
"""Compare the final netlist's unloaded captures with the synthesized netlist's."""

import argparse
import hashlib
import os
import subprocess
import sys

LISTED = 20


class CompareError(Exception):
    pass


def log(text):
    print(f"check-at-speed: {text}", flush=True)


def read_listing(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 12 and words[0] == "chain" and words[6] == "length":
                chains.append({"chain": int(words[1]), "length": int(words[7]), "out_inverted": int(words[9]),
                               "flops": []})
            elif chains and line.startswith("  ") and len(words) in (4, 5) and words[1] == "inv" \
                    and len(chains[-1]["flops"]) < chains[-1]["length"]:
                chains[-1]["flops"].append((words[3], int(words[2]), len(words) == 5 and words[4] == "spare"))
    if not chains or any(len(chain["flops"]) != chain["length"] for chain in chains):
        raise CompareError(f"{path} holds no complete chain listing")
    return chains


def read_records(path, header_words):
    """The header's figures and the records of each pattern, as lists of word lists."""
    try:
        lines = [line.split() for line in open(path) if line.strip()]
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error}")
    if not lines or lines[0][0] != "patterns" or len(lines[0]) != 2 * len(header_words):
        raise CompareError(f"{path} has no header line")
    header = {}
    for name, value in zip(lines[0][0::2], lines[0][1::2]):
        header[name] = int(value)
    if list(header) != header_words:
        raise CompareError(f"{path}: the header names {list(header)}, not {header_words}")
    patterns = []
    for words in lines[1:]:
        if words[0] == "pattern":
            if int(words[1]) != len(patterns):
                raise CompareError(f"{path}: pattern {words[1]} out of order")
            patterns.append({"": words[2:]})
        elif patterns:
            patterns[-1][" ".join(words[:-1])] = words[-1]
        else:
            raise CompareError(f"{path}: a record before the first pattern")
    return header, patterns


def compare_run(folder, chains, flops, expected_patterns, mismatches):
    seed_header, unloads = read_records(os.path.join(folder, "unload.txt"), ["patterns", "chains", "shifts", "seed"])
    header, references = read_records(os.path.join(folder, "reference.txt"), ["patterns", "flops", "seed"])
    _, loads = read_records(os.path.join(folder, "reference_load.txt"), ["patterns", "flops", "seed"])
    seed = seed_header["seed"]
    if header["seed"] != seed:
        raise CompareError(f"{folder}: the reference ran seed {header['seed']}, the final netlist seed {seed}")
    if header["flops"] != len(flops):
        raise CompareError(f"{folder}: the reference read {header['flops']} flops, the flop list holds {len(flops)}")
    for label, records in (("final netlist", unloads), ("reference", references), ("loads", loads)):
        if len(records) != expected_patterns:
            raise CompareError(f"{folder}: the {label} holds {len(records)} patterns, expected {expected_patterns}")
    shifts = seed_header["shifts"]
    index = {name: number for number, name in enumerate(flops)}

    compared = 0
    wrong = 0
    launched = 0
    captured = 0
    gate_faults = 0
    for pattern in range(expected_patterns):
        reference = references[pattern]
        if len(reference[""]) != 2 or reference[""][0] != "gate_faults":
            raise CompareError(f"{folder}: pattern {pattern} of the reference has no gate_faults figure")
        gate_faults += int(reference[""][1])
        capture = reference.get("capture", "")
        launch = reference.get("launch", "")
        load = loads[pattern].get("load", "")
        if not len(capture) == len(launch) == len(load) == len(flops):
            raise CompareError(f"{folder}: pattern {pattern} of the reference is not {len(flops)} flops long")
        launched += sum(first != second for first, second in zip(load, launch))
        captured += sum(first != second for first, second in zip(launch, capture))
        for chain in chains:
            bits = unloads[pattern].get(f"chain {chain['chain']}", "")
            if len(bits) != shifts:
                raise CompareError(f"{folder}: chain {chain['chain']} of pattern {pattern} is not {shifts} bits")
            length = chain["length"]
            for position, (name, inverted, spare) in enumerate(chain["flops"], 1):
                # The strobe ahead of shift edge k sees position length - k
                seen = int(bits[length - position]) ^ chain["out_inverted"] ^ inverted
                if spare:
                    expected = 0
                elif name in index:
                    expected = int(capture[index[name]])
                else:
                    raise CompareError(f"{name} of chain {chain['chain']} has no reference flop")
                compared += 1
                if seen != expected:
                    wrong += 1
                    mismatches.append((seed, pattern, chain["chain"], position, name, expected, seen))
    return {"seed": seed, "compared": compared, "mismatches": wrong, "gate_faults": gate_faults,
            "launched": launched, "captured": captured}


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--listing", required=True)
    parser.add_argument("--flops", required=True, help="the reference bench's flop order")
    parser.add_argument("--patterns", type=int, required=True)
    parser.add_argument("--run", action="append", required=True, help="the folder of one seed's run")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    mismatches = []
    try:
        chains = read_listing(args.listing)
        flops = open(args.flops).read().split()
        results = [compare_run(folder, chains, flops, args.patterns, mismatches) for folder in args.run]
    except (CompareError, OSError, ValueError, IndexError) as error:
        log(f"FAIL, {error}")
        return 1

    chain_flops = sum(chain["length"] for chain in chains)
    expected = len(args.run) * args.patterns * chain_flops
    compared = sum(result["compared"] for result in results)
    wrong = sum(result["mismatches"] for result in results)
    gate_faults = sum(result["gate_faults"] for result in results)
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        commit = "unknown"

    lines = ["Thornbill-ECC launch-on-capture check", ""]
    lines.append(f"Netlist: {args.netlist} (sha256 {digest(args.netlist)}), commit {commit}")
    lines.append(f"Reference: {args.reference} (sha256 {digest(args.reference)})")
    lines.append(f"Chains: {len(chains)} of {chain_flops} flops, {args.patterns} patterns a seed")
    lines.append("")
    lines.append(f"{'seed':>6}{'compared':>11}{'mismatches':>12}{'launched':>10}{'captured':>10}{'latches':>9}")
    for result in results:
        lines.append(f"{result['seed']:>6}{result['compared']:>11}{result['mismatches']:>12}"
                     f"{result['launched'] / args.patterns:>10.1f}{result['captured'] / args.patterns:>10.1f}"
                     f"{result['gate_faults']:>9}")
    lines.append("")
    lines.append("launched and captured: flops of the reference that change at the launch and at the capture pulse, "
                 "mean a pattern")
    lines.append("latches: clock gate latches of the reference that differ from the final netlist's at the launch pulse")
    if mismatches:
        lines.append("")
        lines.append("First mismatches (seed, pattern, chain, position, flop, reference, final netlist)")
        for entry in mismatches[:LISTED]:
            lines.append("  " + " ".join(str(value) for value in entry))
    verdict = "PASS" if wrong == 0 and gate_faults == 0 and compared == expected else "FAIL"
    summary = (f"{verdict}, {compared} bits compared ({expected} expected), {wrong} mismatches, "
               f"{gate_faults} latch differences, {len(results)} seeds of {args.patterns} patterns")
    lines.append("")
    lines.append(summary)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for result in results:
        log(f"seed {result['seed']}: {result['compared']} bits compared, {result['mismatches']} mismatches, "
            f"{result['launched'] / args.patterns:.1f} flops change at launch and "
            f"{result['captured'] / args.patterns:.1f} at capture, mean a pattern")
    for entry in mismatches[:LISTED]:
        log("mismatch: seed {}, pattern {}, chain {} position {} ({}), reference {}, final netlist {}".format(*entry))
    if len(mismatches) > LISTED:
        log(f"{len(mismatches) - LISTED} more mismatches in {args.report}")
    log(f"{summary}; report {args.report}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
