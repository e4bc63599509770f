#!/usr/bin/env python3
"""Launch-on-capture patterns and state access for the at-speed benches."""

import argparse
import os
import random
import re
import sys

# Held inputs of a capture, with their widths, in the order of the patterns' inputs line
HELD_INPUTS = [("in_valid", 1), ("in_first", 1), ("in_data", 64), ("psel", 1), ("penable", 1), ("pwrite", 1),
               ("paddr", 12), ("pwdata", 32)]

# Storage inside the kit's SRAM models: the array and the read data register of each port
SRAM_MODELS = {
    "2P": ("i_SRAM_2P_behavioral_bm_bist", "mem_arr", ["dr_a_r", "dr_b_r"]),
    "1P": ("i_SRAM_1P_behavioral_bm_bist", "memory", ["dr_r"]),
}
SRAM_WORDS = 256
LATCH = "enable_latch"
FLOP_STATE = "IQ"

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


class PatternError(Exception):
    pass


def log(text):
    print(f"loc_patterns: {text}", flush=True)


def read_listing(path):
    """Chains, clock gates and macros from the tester's scan listing."""
    chains = []
    sections = {"clock gates": [], "macros": []}
    summary = {}
    section = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise PatternError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if line.startswith("#"):
            continue
        if not words:
            section = None
            continue
        if words[0] == "chain" and len(words) == 12 and words[6] == "length":
            chain = {"chain": int(words[1]), "length": int(words[7]), "out_inverted": int(words[9]),
                     "spares": int(words[11]), "flops": []}
            chains.append(chain)
            section = "chain"
        elif section == "chain" and line.startswith("  ") and len(words) >= 4 and words[1] == "inv":
            position, inverted, name = int(words[0]), int(words[2]), words[3]
            spare = len(words) == 5 and words[4] == "spare"
            if position != len(chains[-1]["flops"]) + 1:
                raise PatternError(f"{path}:{number}: position {position} out of order")
            chains[-1]["flops"].append((name, inverted, spare))
        elif line in ("clock gates", "macros"):
            section = line
        elif line in ("summary", "spare flops", "flops capturing macro outputs"):
            section = line
        elif section == "summary" and ":" in line:
            label, value = line.rsplit(":", 1)
            summary[label.strip()] = value.strip()
        elif section in sections and line.startswith("  ") and len(words) == 1:
            sections[section].append(words[0])
        elif section not in ("spare flops", "flops capturing macro outputs"):
            raise PatternError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not chains:
        raise PatternError(f"{path} lists no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise PatternError(f"chain {chain['chain']} lists {len(chain['flops'])} flops, its header {chain['length']}")
    if [chain["chain"] for chain in chains] != list(range(len(chains))):
        raise PatternError(f"{path}: the chains are not numbered from 0")

    # State outside the chains is carried over only for clock gate latches and SRAM macros
    for label in ("latches", "flops on no chain"):
        if summary.get(label) != "0":
            raise PatternError(f"{path} counts {summary.get(label, 'no figure for the')} {label}, "
                               f"whose state the benches do not carry over")
    return chains, sections["clock gates"], sections["macros"]


def netlist_instances(path):
    """Every instance of a flat netlist, by name, with its cell."""
    try:
        text = open(path).read()
    except OSError as error:
        raise PatternError(f"cannot read {path}: {error}")
    instances = {}
    for found in INSTANCE.finditer(text):
        cell, name = found[1], found[2]
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        instances[name.lstrip("\\")] = cell
    return instances


def escaped(name):
    return f"\\{name} " if not re.fullmatch(r"[A-Za-z_]\w*", name) else name


def sram_kind(cell):
    for kind in SRAM_MODELS:
        if cell.startswith(f"RM_IHPSG13_{kind}_"):
            return kind
    raise PatternError(f"no storage model known for the macro cell {cell}")


def state_include(gates, macros):
    """Tasks shared by both benches: write and read the state that no chain holds."""
    lines = [f"localparam int GATES = {len(gates)};", f"localparam int MACROS = {len(macros)};", ""]

    lines.append("task automatic write_state(int fd);")
    lines.append('  $fwrite(fd, "gates ");')
    for gate in gates:
        lines.append(f'  $fwrite(fd, "%b", dut.{escaped(gate)}.{LATCH});')
    lines.append('  $fwrite(fd, "\\n");')
    for index, (name, kind) in enumerate(macros):
        model, array, outputs = SRAM_MODELS[kind]
        path = f"dut.{escaped(name)}.{model}"
        values = ", ".join(f"{path}.{output}" for output in outputs)
        lines.append(f'  $fdisplay(fd, "macro {index} {kind}{" %h" * len(outputs)}", {values});')
        lines.append(f"  for (int word = 0; word < {SRAM_WORDS}; word++)")
        lines.append(f'    $fdisplay(fd, "%h", {path}.{array}[word]);')
    lines.append("endtask")
    lines.append("")

    lines.append("function automatic string read_gates();")
    lines.append("  string text = \"\";")
    for gate in gates:
        lines.append(f'  text = {{text, dut.{escaped(gate)}.{LATCH} ? "1" : "0"}};')
    lines.append("  return text;")
    lines.append("endfunction")
    lines.append("")

    lines.append("task automatic load_macros(int fd, output int faults);")
    lines.append("  int index;")
    lines.append("  string kind;")
    lines.append("  logic [31:0] value [2];")
    lines.append("  logic [31:0] word;")
    lines.append("  faults = 0;")
    for index, (name, kind) in enumerate(macros):
        model, array, outputs = SRAM_MODELS[kind]
        path = f"dut.{escaped(name)}.{model}"
        reads = ", ".join(f"value[{number}]" for number in range(len(outputs)))
        lines.append(f'  if ($fscanf(fd, " macro %d %s{" %h" * len(outputs)}", index, kind, {reads}) != '
                     f'{2 + len(outputs)} || index != {index} || kind != "{kind}") faults++;')
        for number, output in enumerate(outputs):
            lines.append(f"  {path}.{output} = value[{number}];")
        lines.append(f"  for (int address = 0; address < {SRAM_WORDS}; address++) begin")
        lines.append('    if ($fscanf(fd, " %h", word) != 1) faults++;')
        lines.append(f"    {path}.{array}[address] = word;")
        lines.append("  end")
    lines.append("endtask")
    return "\n".join(lines) + "\n"


def flop_include(flops):
    """Tasks of the reference bench: set and read every functional flop by name."""
    lines = [f"localparam int FLOPS = {len(flops)};", ""]
    lines.append("task automatic load_flops(string state);")
    for index, name in enumerate(flops):
        lines.append(f'  dut.{escaped(name)}.{FLOP_STATE} = state[{index}] == "1";')
    lines.append("endtask")
    lines.append("")
    lines.append("function automatic string read_flops();")
    lines.append("  string text = \"\";")
    for name in flops:
        lines.append(f'  text = {{text, dut.{escaped(name)}.{FLOP_STATE} ? "1" : "0"}};')
    lines.append("  return text;")
    lines.append("endfunction")
    return "\n".join(lines) + "\n"


def loaded_state(chain, bits):
    """The value each position of a chain holds after a full load of the given bits, first bit first."""
    shifts = len(bits)
    return {name: int(bits[shifts - position]) ^ inverted
            for position, (name, inverted, _) in enumerate(chain["flops"], 1)}


def check_netlists(args, chains, gates, macro_names):
    """The functional flops, clock gates and macros of the listing, found in both netlists."""
    final = netlist_instances(args.netlist)
    reference = netlist_instances(args.reference)
    functional = [name for chain in chains for name, _, spare in chain["flops"] if not spare]
    reference_flops = {name for name, cell in reference.items() if re.match(r"sg13g2_s?df", cell)}
    missing = [name for name in functional if name not in reference_flops]
    extra = sorted(reference_flops - set(functional))
    if missing or extra:
        names = ", ".join((missing + extra)[:3])
        raise PatternError(f"the reference netlist's flops differ from the chains' functional flops: "
                           f"{len(missing)} missing, {len(extra)} more ({names})")
    for name in gates + macro_names:
        for label, instances in (("final", final), ("reference", reference)):
            if name not in instances:
                raise PatternError(f"{name} is not in the {label} netlist")
    if any(final[name] != reference[name] for name in macro_names):
        raise PatternError("a macro has another cell in the reference netlist")
    log(f"the reference netlist holds the {len(functional)} functional flops, the clock gates and the macros")
    return functional, [(name, sram_kind(final[name])) for name in macro_names]


def access_command(args, chains, gates, macro_names):
    functional, macros = check_netlists(args, chains, gates, macro_names)
    os.makedirs(args.output, exist_ok=True)
    with open(os.path.join(args.output, "flops.txt"), "w") as handle:
        handle.write("\n".join(functional) + "\n")
    with open(os.path.join(args.output, "loc_state.svh"), "w") as handle:
        handle.write(state_include(gates, macros))
    with open(os.path.join(args.output, "loc_flops.svh"), "w") as handle:
        handle.write(flop_include(functional))
    log(f"wrote the state access of {len(functional)} flops, {len(gates)} latches and {len(macros)} macros "
        f"to {args.output}")


def patterns_command(args, chains):
    if args.patterns < 1:
        raise PatternError("at least one pattern is needed")
    functional = [name for chain in chains for name, _, spare in chain["flops"] if not spare]
    shifts = max(chain["length"] for chain in chains)
    draw = random.Random(args.seed)
    os.makedirs(args.output, exist_ok=True)

    # Draw the shifted bits and the held inputs of every pattern
    with open(os.path.join(args.output, "patterns.txt"), "w") as patterns, \
            open(os.path.join(args.output, "reference_load.txt"), "w") as loads:
        patterns.write(f"patterns {args.patterns} chains {len(chains)} shifts {shifts} seed {args.seed}\n")
        loads.write(f"patterns {args.patterns} flops {len(functional)} seed {args.seed}\n")
        for pattern in range(args.patterns):
            held = " ".join(f"{draw.getrandbits(width):x}" for _, width in HELD_INPUTS)
            patterns.write(f"pattern {pattern}\ninputs {held}\n")
            state = {}
            for chain in chains:
                bits = "".join(str(draw.getrandbits(1)) for _ in range(shifts))
                patterns.write(f"chain {chain['chain']} {bits}\n")
                state.update(loaded_state(chain, bits))
            loads.write(f"pattern {pattern}\ninputs {held}\n")
            loads.write("load " + "".join(str(state[name]) for name in functional) + "\n")
    log(f"seed {args.seed}: {args.patterns} patterns of {shifts} shift cycles, written to {args.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    access = commands.add_parser("access", help="the benches' access to the state by instance name")
    access.add_argument("--netlist", required=True, help="the final netlist")
    access.add_argument("--reference", required=True, help="the synthesized netlist, without scan chains")
    patterns = commands.add_parser("patterns", help="random chain loads and held inputs")
    patterns.add_argument("--seed", type=int, required=True)
    patterns.add_argument("--patterns", type=int, required=True)
    for command in (access, patterns):
        command.add_argument("--listing", required=True, help="the tester's scan listing of the final netlist")
        command.add_argument("--output", required=True, help="the folder to write to")
    args = parser.parse_args()

    try:
        chains, gates, macro_names = read_listing(args.listing)
        log(f"{len(chains)} chains, {sum(chain['length'] for chain in chains)} flops, {len(gates)} clock gates, "
            f"{len(macro_names)} macros in {args.listing}")
        if args.command == "access":
            access_command(args, chains, gates, macro_names)
        else:
            patterns_command(args, chains)
    except PatternError as error:
        log(f"FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
