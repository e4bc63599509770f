# Proof of the refresh judgement's cone

import argparse
import re
import sys

import numpy

import netlist

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="the start netlist")
parser.add_argument("--plan", help="edit list applied to the start netlist")
parser.add_argument("--final", help="netlist that already carries the change")
parser.add_argument("--register", default="u_apb_registers.refresh_due$_DFFE_PN0P_")
parser.add_argument("--patterns", type=int, default=1 << 20)
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()
if bool(args.plan) == bool(args.final):
    parser.error("give --plan or --final")


def fail(message):
    print(f"proof: FAIL {message}", flush=True)
    sys.exit(1)


def apply_plan(instances, path):
    edits = 0
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"(eco_connect|eco_disconnect) \{([^}]+)\} (\w+) \{([^}]+)\}", line)
        if not match:
            fail(f"{path}:{number}: not an edit: {line}")
        kind, name, pin, net = match.groups()
        if name not in instances:
            fail(f"{path}:{number}: no instance {name}")
        pins = instances[name][1]
        if kind == "eco_disconnect":
            if pins.get(pin) != net:
                fail(f"{path}:{number}: {name} pin {pin} is on {pins.get(pin)}, not {net}")
            del pins[pin]
        else:
            if pins.get(pin):
                fail(f"{path}:{number}: {name} pin {pin} is already on {pins[pin]}")
            pins[pin] = net
        edits += 1
    return edits


# RTL names of the registers that the cone starts from
SIGNALS = [
    (r"u_sequencer\.result_data\[(\d+)\]\$.*", "result_data"),
    (r"u_apb_registers\.refresh_threshold\[(\d+)\]\$.*", "refresh_threshold"),
    (r"u_apb_registers\.refresh_due\$.*", "refresh_due"),
    (r"u_apb_registers\.result_seen\$.*", "result_seen"),
    (r"u_apb_registers\.u_result_sync\.sync_stage\[2\]\$.*", "result_sync"),
    (r"u_apb_registers\.u_core_reset_sync\.sync_stage\[1\]\$.*", "core_reset_sync"),
    (r"u_apb_registers\.release_delay\[1\]\$.*", "release_delay_1"),
]


def signal_of(design, net):
    if net not in design.driver:
        fail(f"cone input {net} has no driver")
    name = design.driver[net][0]
    for pattern, signal in SIGNALS:
        match = re.fullmatch(pattern, name)
        if match:
            return (signal, int(match.group(1))) if match.groups() else (signal, 0)
    fail(f"cone input {net} comes from {name}, which the RTL model does not name")


def stimulus(generator, count):
    """Random register values. A threshold of 0 or under 64 and a field of 0 or of one bit are made common, so that
    every term of the judgement decides often."""
    def bits(width):
        return generator.integers(0, 1 << width, count, dtype=numpy.int64)
    values = {"result_data": bits(36), "refresh_threshold": bits(11)}
    choice = generator.random(count)
    values["refresh_threshold"] = numpy.where(choice < 0.125, 0, values["refresh_threshold"])
    values["refresh_threshold"] = numpy.where((choice >= 0.125) & (choice < 0.375),
                                              values["refresh_threshold"] & 63, values["refresh_threshold"])
    rows = generator.random(count)
    field = values["result_data"] >> 27 & 511
    field = numpy.where(rows < 0.5, 0, field)
    field = numpy.where((rows >= 0.5) & (rows < 0.75), 1 << generator.integers(0, 9, count), field)
    values["result_data"] = (values["result_data"] & ((1 << 27) - 1)) | (field << 27)
    for name in ("refresh_due", "result_seen", "result_sync"):
        values[name] = bits(1)
    for name in ("core_reset_sync", "release_delay_1"):
        values[name] = numpy.where(generator.random(count) < 0.75, 1, 0)
    return values


def rtl_next(values, new):
    data = values["result_data"]
    threshold = values["refresh_threshold"]
    blank = (values["core_reset_sync"] == 0) | (values["release_delay_1"] == 0)
    event = (values["result_sync"] != values["result_seen"]) & ~blank
    corrections = (data & 63) + (data >> 6 & 31) + (data >> 11 & 15) + (data >> 16 & 2047)
    reach = corrections >= threshold
    if new:
        reach = reach | ((data >> 27 & 511) != 0)
    load = (threshold != 0) & ((data >> 15 & 1) == 0) & reach
    return numpy.where(event, load, values["refresh_due"] == 1).astype(numpy.uint8)


def pack(array):
    return int.from_bytes(numpy.packbits(array.astype(numpy.uint8), bitorder="little").tobytes(), "little")


def unpack(word, count):
    raw = numpy.frombuffer(word.to_bytes((count + 7) // 8, "little"), dtype=numpy.uint8)
    return numpy.unpackbits(raw, bitorder="little")[:count]


# Read both netlists and find the cone of the register's D pin in each
cells = netlist.read_cells()
print(f"proof: reading {args.netlist}", flush=True)
start_instances = netlist.read_netlist(args.netlist)
if args.plan:
    changed_instances = {name: [master, dict(pins)] for name, (master, pins) in start_instances.items()}
    print(f"proof: {apply_plan(changed_instances, args.plan)} edits of {args.plan} applied", flush=True)
else:
    print(f"proof: reading {args.final}", flush=True)
    changed_instances = netlist.read_netlist(args.final)
designs = {"old": netlist.Netlist(start_instances, cells), "new": netlist.Netlist(changed_instances, cells)}
cones = {}
for label, design in designs.items():
    if args.register not in design.instances:
        fail(f"no register {args.register} in the {label} netlist")
    d_net = design.instances[args.register][1]["D"]
    order, boundary = design.cone(d_net)
    cones[label] = (d_net, {net: signal_of(design, net) for net in boundary})
    print(f"proof: {label} cone of {args.register} D ({d_net}): {len(order)} gates, {len(boundary)} register inputs", flush=True)

# Compare each cone with its RTL on random patterns, a chunk of lanes at a time
generator = numpy.random.default_rng(args.seed)
chunk = 1 << 16
checked = decided = 0
while checked < args.patterns:
    count = min(chunk, args.patterns - checked)
    values = stimulus(generator, count)
    for label, design in designs.items():
        d_net, inputs = cones[label]
        words = {}
        for net, (signal, bit) in inputs.items():
            words[net] = pack((values[signal] >> bit) & 1)
        got = unpack(design.evaluate(d_net, words, count), count)
        want = rtl_next(values, label == "new")
        wrong = numpy.nonzero(got != want)[0]
        if len(wrong):
            lane = wrong[0]
            shown = ", ".join(f"{name}={int(values[name][lane]):#x}" for name in sorted(values))
            fail(f"{label} cone gives {got[lane]} where the RTL gives {want[lane]}, after {checked + lane} patterns: {shown}")
    decided += int(numpy.count_nonzero(rtl_next(values, True) != rtl_next(values, False)))
    checked += count
print(f"proof: {checked} patterns, old cone equals the 1.1 RTL and new cone the 1.2 RTL; "
      f"the new term decided {decided} of them", flush=True)
print("proof: PASS")
