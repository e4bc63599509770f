#!/usr/bin/env python3
"""Memory test power: the passes, their SRAM clock edges and their power."""

import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import peak_power  # noqa: E402

RUN_LINE = re.compile(r"^test (\S+), seed \d+, P \d+, page period \d+, clk ([\d.]+) ns$")
PASSES_LINE = re.compile(r"^cycle \d+: memory test: passes in cycles (\d+)-(\d+), (\d+)-(\d+), (\d+)-(\d+) and "
                         r"(\d+)-(\d+), BIST_EN from cycle (-?\d+) to (-?\d+)")
CYCLES_LINE = re.compile(r"^FIGURE mbist_cycles (\d+)$")
CHECKERBOARD = "memory test: every word of the 11 macros holds its checkerboard value"
TIMESCALE = re.compile(r"^(1|10|100)\s*(s|ms|us|ns|ps|fs)$")
TIME_UNITS_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
MACRO_START = re.compile(r"^\s*(RM_IHPSG13_\S+)\s+(\S+)\s*\(")
MACRO_PIN = re.compile(r"\.([AB])_(BIST_)?(CLK|MEN|WEN|REN)\(\\?([^\s()]+)\s*\)")

# Macros in the order of the specification's memory test, and the passes that run them
MACROS = [
    "u_page_buffers.u_buffer0_lo.u_macro", "u_page_buffers.u_buffer0_hi.u_macro",
    "u_page_buffers.u_buffer1_lo.u_macro", "u_page_buffers.u_buffer1_hi.u_macro",
    "u_page_buffers.u_buffer2_lo.u_macro", "u_page_buffers.u_buffer2_hi.u_macro",
    "u_syndrome_memory0.u_macro", "u_syndrome_memory1.u_macro",
    "u_coset_memory_lo.u_macro", "u_coset_memory_hi.u_macro",
    "u_symbol_memory.u_macro",
]
PASSES = [
    {"pass": 1, "group": 0, "port": "A", "macros": list(range(0, 6))},
    {"pass": 2, "group": 0, "port": "B", "macros": list(range(0, 6))},
    {"pass": 3, "group": 1, "port": "A", "macros": list(range(6, 11))},
    {"pass": 4, "group": 1, "port": "B", "macros": list(range(6, 10))},
]
PASS_STEPS = 2 * 2560
GROUPS = ["sequential", "combinational", "clock", "macro"]


class InputError(Exception):
    """An input that is missing, cannot be read or does not show the test."""


def log(text):
    print(f"mbist_power: {text}", flush=True)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}")


def windows_command(args):
    """The test's span from the bench's log, with a margin on each side, and the passes that the probes saw."""
    lines = read_lines(args.log)
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise InputError(f"{args.log} does not end in BENCH PASS")
    run = next((found for found in map(RUN_LINE.match, lines) if found), None)
    if run is None or run[1] != "mbist":
        raise InputError(f"{args.log} is not a run of +test=mbist")
    if abs(float(run[2]) - args.period_ns) > 1e-6:
        raise InputError(f"the run's clk period is {run[2]} ns, not {args.period_ns:g} ns")
    if not any(line.endswith(CHECKERBOARD) for line in lines):
        raise InputError(f"{args.log} does not show the checkerboard in every word, so the test did not run to its end")
    passes = [found for found in map(PASSES_LINE.match, lines) if found]
    if len(passes) != 1:
        raise InputError(f"{args.log} has {len(passes)} lines of the passes' cycles, expected 1; build the bench with "
                         "the memory probes")
    cycles = next((int(found[1]) for found in map(CYCLES_LINE.match, lines) if found), None)
    if cycles is None:
        raise InputError(f"{args.log} gives no FIGURE mbist_cycles")
    bounds = [int(value) for value in passes[0].groups()[:8]]
    enable = [int(passes[0][9]), int(passes[0][10])]

    # The bench counts cycle k at the rising edge k of clk, and the first edge comes half a period in
    period = args.period_ns
    start = period / 2 + (enable[0] - args.margin) * period
    end = period / 2 + (enable[1] + args.margin) * period
    if start < 0:
        raise InputError(f"BIST_EN rises in cycle {enable[0]}, less than {args.margin} cycles into the run")
    figures = {"log": os.path.abspath(args.log), "period_ns": period, "mbist_cycles": cycles,
               "bist_en_cycles": enable, "probe_passes": [bounds[index:index + 2] for index in range(0, 8, 2)],
               "test": {"label": "test", "from_ns": start, "to_ns": end}}
    with open(args.output, "w") as handle:
        json.dump(figures, handle, indent=1)
    write_list(args.list, [figures["test"]])
    log(f"BIST_EN from cycle {enable[0]} to {enable[1]}; the probes see the passes in cycles "
        + ", ".join(f"{first}-{last}" for first, last in figures["probe_passes"]))
    log(f"the test takes {cycles} cycles from START to the answer; tracing {start:.3f} to {end:.3f} ns")
    return 0


def port_edges(vcd, scope, ports):
    """The time of every rising edge of each SRAM port's clock pin, in ns, with the states of its MEN, WEN and REN
    pins there. A change in the same time step as the edge comes after it, as for the peak power."""
    wanted = {}
    for key, pins in ports.items():
        for pin, net in pins.items():
            wanted.setdefault(net, []).append((key, pin))
    ids = {}
    stack = []
    scale = None
    with open(vcd) as handle:
        for line in handle:
            if line.startswith("$enddefinitions"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                found = TIMESCALE.match(line.split("$timescale", 1)[1].split("$end")[0].strip())
                if not found:
                    raise InputError(f"cannot read the time scale '{line.strip()}' of {vcd}")
                scale = int(found[1]) * TIME_UNITS_NS[found[2]]
            elif words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var" and stack == scope and words[2] == "1" and words[4] in wanted:
                ids.setdefault(words[3], []).extend(wanted[words[4]])
        if scale is None:
            raise InputError(f"{vcd} gives no time scale")
        clocks = {}
        pin_ids = {}
        for identifier, uses in ids.items():
            for key, pin in uses:
                pin_ids[(key, pin)] = identifier
                if pin == "CLK":
                    clocks.setdefault(identifier, []).append(key)
        missing = [f"{key[0]} {key[1]}_{pin}" for key in ports for pin in ("CLK",) + peak_power.PORT_PINS
                   if (key, pin) not in pin_ids]
        if missing:
            raise InputError(f"{vcd} holds no net for {', '.join(missing[:3])}")
        values = {}
        edges = {key: [] for key in ports}
        now = None
        pending = []

        def settle():
            for identifier, value in pending:
                if identifier in clocks and value == "1" and values.get(identifier) == "0":
                    for key in clocks[identifier]:
                        state = "".join(values.get(pin_ids[(key, pin)], "x") for pin in peak_power.PORT_PINS)
                        edges[key].append((round(now * scale, 6), state))
            for identifier, value in pending:
                values[identifier] = value
            pending.clear()

        for line in handle:
            first = line[:1]
            if first == "#":
                settle()
                now = int(line[1:])
            elif first in "01xz" and len(line) > 1:
                identifier = line[1:].rstrip("\n")
                if identifier in ids:
                    pending.append((identifier, first))
        settle()
    return edges


def passes_command(args):
    """Each pass's first and last access in the trace of the whole test, checked against March C- and the
    probes."""
    figures = read_json(args.windows)
    period = figures["period_ns"]
    ports = macro_ports(args.netlist)
    times = {key: [time for time, state in edges if state[0] == "1"]
             for key, edges in port_edges(args.vcd, args.scope.split("/"), ports).items()}

    windows = []
    for entry, probe in zip(PASSES, figures["probe_passes"]):
        # Port A's pass is every port A access of the group before the first port B access, port B's pass the rest
        group = [MACROS[macro] for macro in entry["macros"]]
        first_b = min((time for instance in group for time in times.get((instance, "B_BIST"), [])), default=None)
        if first_b is None:
            raise InputError(f"no port B access of group {entry['group']} in {args.vcd}")
        edges = None
        for instance in group:
            if entry["port"] == "A":
                own = [time for time in times[(instance, "A_BIST")] if time < first_b]
            else:
                own = sorted([time for time in times[(instance, "A_BIST")] if time >= first_b]
                             + times.get((instance, "B_BIST"), []))
            if edges is None:
                edges = own
            elif own != edges:
                raise InputError(f"{instance} does not act in the same cycles as {group[0]} in pass {entry['pass']}")
        if len(edges) != PASS_STEPS or len(set(edges)) != PASS_STEPS:
            raise InputError(f"pass {entry['pass']} makes {len(edges)} accesses in {args.vcd}, not {PASS_STEPS}")
        span = edges[-1] - edges[0]
        if abs(span - (PASS_STEPS - 1) * period) > 1e-3:
            raise InputError(f"the accesses of pass {entry['pass']} span {span:g} ns, not {PASS_STEPS} cycles in a row")
        first = edges[0]
        cycle = round((first - period / 2) / period)
        windows.append({"label": f"pass{entry['pass']}", **entry, "first_cycle": cycle,
                        "last_cycle": cycle + PASS_STEPS - 1, "cycles": PASS_STEPS, "probe_cycles": probe,
                        "from_ns": first - period / 2, "to_ns": edges[-1] + period / 2})

    # The probes must see the same passes, each shifted by the same whole cycle at most
    shifts = {probe[0] - window["first_cycle"] for probe, window in zip(figures["probe_passes"], windows)}
    if len(shifts) != 1 or abs(next(iter(shifts))) > 1:
        raise InputError("the probes' passes (" + ", ".join(f"{first}-{last}" for first, last in figures["probe_passes"])
                         + ") do not match the traced ones (" + ", ".join(f"{window['first_cycle']}-"
                                                                          f"{window['last_cycle']}" for window in windows)
                         + ")")
    figures["probe_shift_cycles"] = next(iter(shifts))
    figures["windows"] = windows
    with open(args.windows, "w") as handle:
        json.dump(figures, handle, indent=1)
    write_list(args.list, windows)
    for window in windows:
        log(f"{window['label']}: group {window['group']}, port {window['port']}, macros {window['macros'][0]} to "
            f"{window['macros'][-1]}, cycles {window['first_cycle']} to {window['last_cycle']}, "
            f"{window['from_ns']:.3f} to {window['to_ns']:.3f} ns")
    shift = figures["probe_shift_cycles"]
    if shift:
        log(f"the probes number each access one cycle {'later' if shift > 0 else 'earlier'} than the clock edge "
            "that takes it in the trace")
    return 0


def write_list(path, windows):
    with open(path, "w") as handle:
        for window in windows:
            handle.write(f"{window['label']} {window['from_ns']!r} {window['to_ns']!r}\n")


def after_command(args):
    """A window of one pass's length that starts a number of cycles after the last pass, for the bad case."""
    figures = read_json(args.windows)
    last = figures["windows"][-1]
    start = last["to_ns"] + args.cycles * figures["period_ns"]
    write_list(args.list, [{"label": "after", "from_ns": start, "to_ns": start + last["to_ns"] - last["from_ns"]}])
    return 0


def macro_ports(netlist):
    """The nets on the clock and control pins of each SRAM port, functional and BIST, by instance and port."""
    ports = {}
    instance = None
    for line in read_lines(netlist):
        found = MACRO_START.match(line)
        if found:
            instance = found[2].lstrip("\\")
        if instance is None:
            continue
        for side, bist, pin, net in MACRO_PIN.findall(line):
            ports.setdefault((instance, side + ("_BIST" if bist else "")), {})[pin] = net
        if line.rstrip().endswith(");"):
            instance = None
    for (instance, side), pins in ports.items():
        missing = [pin for pin in ("CLK", "MEN", "WEN", "REN") if pin not in pins]
        if missing:
            raise InputError(f"{instance} port {side} has no {', '.join(missing)} net in {netlist}")
    for instance in MACROS:
        if (instance, "A_BIST") not in ports:
            raise InputError(f"no SRAM instance {instance} with BIST pins in {netlist}")
    return ports


def expected_accesses(window, macro):
    """BIST accesses of a macro in a pass, on ports A and B. Port B's passes write through port B and read through
    port A, half the steps each."""
    if macro not in window["macros"]:
        return 0, 0
    if window["port"] == "A":
        return PASS_STEPS, 0
    return PASS_STEPS // 2, PASS_STEPS // 2


def edges_command(args):
    figures = read_json(args.windows)
    window = next((entry for entry in figures["windows"] if entry["label"] == args.window), None)
    if window is None:
        raise InputError(f"no window {args.window} in {args.windows}")
    label = args.label or args.window
    ports = macro_ports(args.netlist)
    try:
        counts = peak_power.edge_states(args.vcd, args.scope.split("/"), ports)
    except peak_power.InputError as error:
        raise InputError(str(error))

    # Write each control pin's share of its port's clock edges, as peak-power does
    with open(args.output, "w") as output:
        for (instance, side), count in sorted(counts.items()):
            if count["rises"] == 0:
                continue
            for pin in peak_power.PORT_PINS:
                output.write(f"{instance}/{side}_{pin} {count[pin] / count['rises']:.6f} {count['rises']}\n")

    # Check that the window holds the pass's memory test accesses and no other, from the states at each edge
    joint = {}
    for key, edges in port_edges(args.vcd, args.scope.split("/"), ports).items():
        for _, state in edges:
            joint.setdefault(f"{key[0]} {key[1]}", {}).setdefault(state, 0)
            joint[f"{key[0]} {key[1]}"][state] += 1
    for (instance, side), count in counts.items():
        states = joint.get(f"{instance} {side}", {})
        marginals = [sum(number for state, number in states.items() if state[index] == "1") for index in range(3)]
        if sum(states.values()) != count["rises"] or marginals != [count[pin] for pin in peak_power.PORT_PINS]:
            raise InputError(f"the edges of {instance} port {side} differ between the two readings of {args.vcd}")
    accesses = []
    wrong = []
    for number, instance in enumerate(MACROS):
        seen = tuple(sum(count for state, count in joint.get(f"{instance} {side}", {}).items() if state[0] == "1")
                     for side in ("A_BIST", "B_BIST"))
        accesses.append(seen)
        expected = expected_accesses(window, number)
        if seen != expected:
            wrong.append(f"macro {number} makes {seen[0]} on port A and {seen[1]} on port B, expected "
                         f"{expected[0]} and {expected[1]}")
    total = sum(sum(seen) for seen in accesses)
    functional = sum(count["MEN"] for (instance, side), count in counts.items() if not side.endswith("_BIST"))
    span = f"the window {label}"
    if label == args.window:
        span += f" ({window['from_ns']:.3f} to {window['to_ns']:.3f} ns)"
    if total == 0:
        raise InputError(f"{span} holds no memory test access ({functional} functional accesses)")
    if wrong:
        raise InputError(f"{span} does not hold the memory test accesses of {args.window}: " + "; ".join(wrong[:4]))
    summary = {"window": label, "accesses": accesses, "bist_accesses": total, "functional_accesses": functional,
               "states": joint}
    with open(os.path.splitext(args.output)[0] + ".json", "w") as handle:
        json.dump(summary, handle, indent=1)
    acting = [number for number, seen in enumerate(accesses) if sum(seen)]
    log(f"{label}: {len(counts)} SRAM clock pins, {total} memory test accesses in macros {acting[0]} to {acting[-1]} "
        f"({PASS_STEPS} each), {functional} functional accesses, written to {args.output}")
    return 0


def braced(text, start):
    """The text inside the braces that open at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise InputError("a Liberty group does not close")


def clock_energies(path):
    """Each SRAM clock pin's internal energy in pJ, rise and fall together, by its when condition, and the cell."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if not cell:
        raise InputError(f"no cell in {path}")
    pins = {}
    for found in re.finditer(r"\bpin\s*\(\s*([AB]_(?:BIST_)?CLK)\s*\)\s*\{", text):
        body = braced(text, found.end() - 1)
        terms = []
        for power in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", body):
            block = braced(body, power.end() - 1)
            when = re.search(r'\bwhen\s*:\s*"([^"]*)"', block)
            energy = 0.0
            for kind in ("rise_power", "fall_power"):
                table = re.search(kind + r'\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([-+\d.eE]+)"?\s*\)', block)
                if not table:
                    raise InputError(f"the {kind} of {cell[1]} pin {found[1]} is not a scalar in {path}")
                energy += float(table[1])
            terms.append((when[1] if when else "1", energy))
        pins[found[1]] = terms
    if not pins:
        raise InputError(f"no clock pin of {cell[1]} in {path}")
    return cell[1], pins


def when_value(text, value):
    """A when condition of &, |, ! and parentheses, evaluated over the pins' values. With truth values this is the
    condition itself, and with probabilities of independent pins it is the power engine's weight."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[&|!()]", text)
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            return 1 - factor()
        if token == "(":
            inner = either()
            if take() != ")":
                raise InputError(f"cannot read the condition '{text}'")
            return inner
        return float(token) if token in "01" else value(token)

    def both():
        result = factor()
        while position < len(tokens) and tokens[position] == "&":
            take()
            result *= factor()
        return result

    def either():
        result = both()
        while position < len(tokens) and tokens[position] == "|":
            take()
            other = both()
            result = result + other - result * other
        return result

    try:
        result = either()
    except IndexError:
        raise InputError(f"cannot read the condition '{text}'")
    if position != len(tokens):
        raise InputError(f"cannot read the condition '{text}'")
    return result


def state_correction(states, masters, libraries):
    """The clock pins' energy, in pJ, with each edge's own joint state less the engine's weight, which takes the
    control pins as independent. The two differ where a port mixes reads and writes, as port A's passes do."""
    difference = 0.0
    for port, counts in states.items():
        instance, side = port.split()
        terms = libraries[masters[instance]].get(f"{side}_CLK")
        rises = sum(counts.values())
        if terms is None or rises == 0:
            continue
        if any(state.strip("01") for state in counts):
            raise InputError(f"an edge of {instance} port {side} finds a control pin unknown")
        names = {f"{side}_{pin}": index for index, pin in enumerate(peak_power.PORT_PINS)}
        duty = {name: sum(number for state, number in counts.items() if state[index] == "1") / rises
                for name, index in names.items()}

        def pick(table):
            def value(name):
                if name not in table:
                    raise InputError(f"the clock pin of {instance} port {side} depends on {name}")
                return table[name]
            return value

        for when, energy in terms:
            exact = sum(number * when_value(when, pick({name: float(state[index] == "1")
                                                        for name, index in names.items()}))
                        for state, number in counts.items())
            difference += energy * (exact - rises * when_value(when, pick(duty)))
    return difference


def read_power(folder, label, corner, least_annotated):
    path = os.path.join(folder, f"power_{label}_{corner}.json")
    figures = read_json(path)
    try:
        if figures["edge_pins"] == 0:
            raise InputError(f"no SRAM control pin took its state at the clock edges in {path}")
        if figures["annotated_pct"] < least_annotated:
            raise InputError(f"only {figures['annotated_pct']:.2f}% of the pins have traced activity in {path} "
                             f"(at least {least_annotated:g}%)")
        for group in GROUPS + ["total"]:
            value = figures[group]["total"]
            if not (isinstance(value, (int, float)) and math.isfinite(value) and value > 0):
                raise InputError(f"the {group} power of {label} at {corner} is {value!r} in {path}")
    except (KeyError, TypeError) as error:
        raise InputError(f"cannot read {path}: no {error}")
    return figures


def macro_table(folder, label, corner):
    """Each macro's total power in a pass, in W, and its master."""
    path = os.path.join(folder, f"macros_{label}_{corner}.tsv")
    table = {}
    masters = {}
    for number, line in enumerate(read_lines(path)[1:], 2):
        fields = line.split("\t")
        try:
            instance = fields[0].lstrip("\\")
            table[instance] = float(fields[5])
            masters[instance] = fields[1]
        except (IndexError, ValueError):
            raise InputError(f"{path}:{number}: cannot read '{line[:80]}'")
    missing = [instance for instance in MACROS if instance not in table]
    if missing:
        raise InputError(f"{path} lists no power for {', '.join(missing[:3])}")
    return table, masters


def mw(value):
    return value * 1e3


def report_command(args):
    figures = read_json(args.windows)
    windows = figures["windows"]
    period = figures["period_ns"]
    for path in (args.json, args.report):
        if os.path.exists(path):
            os.remove(path)

    # Check each pass's trace and its SRAM clock edges
    for window in windows:
        opened, closed = peak_power.trace_span(os.path.join(args.folder, "vcd", f"{window['label']}.log"))
        if abs(opened - window["from_ns"]) > 1e-3 or abs(closed - window["to_ns"]) > 1e-3:
            raise InputError(f"the trace of {window['label']} runs from {opened:g} to {closed:g} ns, not over the pass")
        edges = read_json(os.path.join(args.folder, f"edges_{window['label']}.json"))
        for macro in window["macros"]:
            if sum(edges["accesses"][macro]) != PASS_STEPS:
                raise InputError(f"macro {macro} makes {sum(edges['accesses'][macro])} memory test accesses in "
                                 f"{window['label']}, not {PASS_STEPS}")
        window["bist_accesses"] = edges["bist_accesses"]
        window["states"] = edges["states"]

    passes = {}
    clock_tables = {}
    for corner in args.corner:
        for window in windows:
            power = read_power(args.folder, window["label"], corner, args.least_annotated)
            macros, masters = macro_table(args.folder, window["label"], corner)
            libraries = {}
            for name in power["libraries"].split(", "):
                if name.startswith("RM_IHPSG13"):
                    if name not in clock_tables:
                        clock_tables[name] = clock_energies(os.path.join(args.liberty_dir, name + ".lib"))
                    libraries[clock_tables[name][0]] = clock_tables[name][1]
            if set(masters.values()) - set(libraries):
                raise InputError(f"no Liberty of {', '.join(sorted(set(masters.values()) - set(libraries)))} "
                                 f"in {args.liberty_dir}")
            correction = mw(state_correction(window["states"], masters, libraries) * 1e-12
                            / ((window["to_ns"] - window["from_ns"]) * 1e-9))
            acting = sum(macros[MACROS[macro]] for macro in window["macros"])
            resting = sum(macros[instance] for number, instance in enumerate(MACROS) if number not in window["macros"])
            if not acting > resting / max(1, len(MACROS) - len(window["macros"])) * len(window["macros"]):
                raise InputError(f"the macros that act in {window['label']} draw {mw(acting):.4g} mW at {corner}, "
                                 f"no more than the resting ones ({mw(resting):.4g} mW)")
            passes.setdefault(window["label"], {})[corner] = {
                "total_mw": mw(power["total"]["total"]),
                **{f"{group}_mw": mw(power[group]["total"]) for group in GROUPS},
                "leakage_mw": mw(power["total"]["leakage"]),
                "acting_macros_mw": mw(acting),
                "edge_state_correction_mw": correction,
                "total_with_edge_states_mw": mw(power["total"]["total"]) + correction,
                "energy_per_cycle_pj": power["total"]["total"] * period * 1e3,
                "annotated_pct": power["annotated_pct"], "libraries": power["libraries"],
            }

    # Average over each group's passes by their spans, and take the highest pass
    groups = {}
    for group in sorted({window["group"] for window in windows}):
        members = [window for window in windows if window["group"] == group]
        span = sum(window["to_ns"] - window["from_ns"] for window in members)
        groups[str(group)] = {
            "passes": [window["pass"] for window in members], "window_ns": span,
            "macros": sorted({macro for window in members for macro in window["macros"]}),
            **{corner: {"mean_mw": sum(passes[window["label"]][corner]["total_mw"]
                                       * (window["to_ns"] - window["from_ns"]) for window in members) / span}
               for corner in args.corner}}
    highest = {}
    for corner in args.corner:
        top = max(windows, key=lambda window: passes[window["label"]][corner]["total_mw"])
        exact = max(windows, key=lambda window: passes[window["label"]][corner]["total_with_edge_states_mw"])
        highest[corner] = {"total_mw": passes[top["label"]][corner]["total_mw"], "pass": top["pass"],
                           "group": top["group"], "port": top["port"], "window_ns": top["to_ns"] - top["from_ns"],
                           "with_edge_states_mw": passes[exact["label"]][corner]["total_with_edge_states_mw"],
                           "with_edge_states_pass": exact["pass"]}
    for corner in args.corner:
        for value in [highest[corner]["total_mw"]] + [groups[group][corner]["mean_mw"] for group in groups]:
            if not (math.isfinite(value) and value > 0):
                raise InputError(f"a figure at {corner} is {value!r}")

    result = {
        "netlist": args.netlist, "netlist_sha256": args.netlist_hash, "commit": args.commit,
        "run": "+test=mbist", "period_ns": period, "mbist_cycles": figures["mbist_cycles"],
        "definition": "the energy of a pass's rising clk edges, from half a period before its first access to half a "
                      "period after its last, divided by that span",
        "passes": [{key: window[key] for key in ("pass", "group", "port", "macros", "first_cycle", "last_cycle",
                                                 "cycles", "from_ns", "to_ns", "bist_accesses")}
                   | passes[window["label"]] for window in windows],
        "groups": groups, "highest": highest,
    }
    os.makedirs(os.path.dirname(os.path.abspath(args.json)), exist_ok=True)
    with open(args.json, "w") as handle:
        json.dump(result, handle, indent=1)

    lines = ["Thornbill-ECC memory test power", ""]
    lines.append(f"Netlist: {args.netlist} (sha256 {args.netlist_hash}), commit {args.commit}")
    lines.append(f"Activity: the bench's +test=mbist run on the final netlist with the kit's cell functions and no "
                 f"cell delays, so glitches are not counted. The test took {figures['mbist_cycles']} cycles of "
                 f"{period:g} ns from START to the answer.")
    for corner in args.corner:
        lines.append(f"Corner {corner}: {passes[windows[0]['label']][corner]['libraries']}")
    lines.append("Each pass is traced from half a period before its first access to half a period after its last, "
                 f"{PASS_STEPS} cycles. Each SRAM clock edge, functional and BIST, is weighed by the control pins' "
                 "states at the port's clock edges, as for the peak power.")
    lines.append("")
    lines.append("Power of each pass (mW)")
    lines.append(f"{'pass':<6}{'group':>6}{'port':>5}{'macros':>8}{'corner':>8}{'total':>9}"
                 + "".join(f"{group:>15}" for group in GROUPS) + f"{'acting':>9}{'pJ/cycle':>10}")
    for window in windows:
        for corner in args.corner:
            row = passes[window["label"]][corner]
            span = f"{window['macros'][0]}-{window['macros'][-1]}"
            lines.append(f"{window['pass']:<6}{window['group']:>6}{window['port']:>5}{span:>8}{corner:>8}"
                         f"{row['total_mw']:>9.3f}" + "".join(f"{row[group + '_mw']:>15.3f}" for group in GROUPS)
                         + f"{row['acting_macros_mw']:>9.3f}{row['energy_per_cycle_pj']:>10.2f}")
    lines.append("The acting column is the power of the macros that the pass runs, within the macro group.")
    lines.append("")
    lines.append("Average over each group's passes (mW)")
    lines.append(f"{'group':<7}{'passes':>8}{'macros':>8}" + "".join(f"{corner:>9}" for corner in args.corner))
    for group, entry in groups.items():
        lines.append(f"{group:<7}{' and '.join(str(number) for number in entry['passes']):>8}"
                     f"{str(entry['macros'][0]) + '-' + str(entry['macros'][-1]):>8}"
                     + "".join(f"{entry[corner]['mean_mw']:>9.3f}" for corner in args.corner))
    lines.append("")
    lines.append("The power engine weighs each SRAM clock pin's energy by its control pins' states as if they were "
                 "independent. Port A's passes mix reads and writes on one port, so their clock edges are weighed low. "
                 "With each edge's own state and the clock pin energies of the Liberty, the passes would draw (mW):")
    lines.append(f"{'pass':<6}{'corner':>8}{'total':>9}{'correction':>12}{'with states':>13}")
    for window in windows:
        for corner in args.corner:
            row = passes[window["label"]][corner]
            lines.append(f"{window['pass']:<6}{corner:>8}{row['total_mw']:>9.3f}{row['edge_state_correction_mw']:>12.3f}"
                         f"{row['total_with_edge_states_mw']:>13.3f}")
    lines.append("")
    for corner in args.corner:
        top = highest[corner]
        lines.append(f"Highest at {corner}: {top['total_mw']:.3f} mW in pass {top['pass']} (group {top['group']}, "
                     f"port {top['port']}, {top['window_ns']:g} ns); with each edge's own state "
                     f"{top['with_edge_states_mw']:.3f} mW in pass {top['with_edge_states_pass']}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for corner in args.corner:
        means = ", ".join(f"group {group} {groups[group][corner]['mean_mw']:.3f} mW" for group in groups)
        log(f"{corner}: {means}; highest {highest[corner]['total_mw']:.3f} mW in pass {highest[corner]['pass']}")
    log(f"wrote {args.json} and {args.report}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    windows = commands.add_parser("windows", help="the passes of an untraced run")
    windows.add_argument("--log", required=True)
    windows.add_argument("--period-ns", type=float, required=True)
    windows.add_argument("--output", required=True)
    windows.add_argument("--margin", type=int, default=8, help="cycles traced before and after BIST_EN")
    windows.add_argument("--list", required=True, help="label, from and to in ns, a window a line")

    passes = commands.add_parser("passes", help="the passes in the trace of the whole test")
    passes.add_argument("--netlist", required=True)
    passes.add_argument("--vcd", required=True)
    passes.add_argument("--scope", required=True)
    passes.add_argument("--windows", required=True)
    passes.add_argument("--list", required=True)

    after = commands.add_parser("after", help="a window of one pass's length after the test")
    after.add_argument("--windows", required=True)
    after.add_argument("--cycles", type=int, default=16)
    after.add_argument("--list", required=True)

    edges = commands.add_parser("edges", help="the SRAM control pins' states at their clocks' edges in a pass")
    edges.add_argument("--netlist", required=True)
    edges.add_argument("--vcd", required=True)
    edges.add_argument("--scope", required=True)
    edges.add_argument("--windows", required=True)
    edges.add_argument("--window", required=True, help="the pass that the trace stands for")
    edges.add_argument("--label", help="the trace's own name, where it is not the pass's")
    edges.add_argument("--output", required=True)

    report = commands.add_parser("report", help="the figures of the passes at each corner")
    report.add_argument("--windows", required=True)
    report.add_argument("--folder", required=True)
    report.add_argument("--corner", action="append", required=True)
    report.add_argument("--netlist", required=True)
    report.add_argument("--netlist-hash", required=True)
    report.add_argument("--commit", required=True)
    report.add_argument("--least-annotated", type=float, default=99.0)
    report.add_argument("--liberty-dir", required=True, help="the folder of the SRAM Liberty files")
    report.add_argument("--json", required=True)
    report.add_argument("--report", required=True)

    args = parser.parse_args()
    commands = {"windows": windows_command, "passes": passes_command, "after": after_command, "edges": edges_command, "report": report_command}
    try:
        return commands[args.command](args)
    except (InputError, OSError, KeyError, IndexError, TypeError, ValueError) as error:
        log(f"error: {error}")
        log("FAIL")
        return 2


if __name__ == "__main__":
    sys.exit(main())
