# Spare cell plan of the release 1.2 change

import argparse
import math
import random
import re
import sys

import netlist

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--spares", required=True)
parser.add_argument("--register", default="u_apb_registers.refresh_due$_DFFE_PN0P_")
parser.add_argument("--source", default="u_sequencer.result_data")
parser.add_argument("--bits", default="27:35")
parser.add_argument("--groups", type=int, default=4)
parser.add_argument("--starts", type=int, default=24)
parser.add_argument("--steps", type=int, default=12000)
parser.add_argument("--plan", required=True)
parser.add_argument("--report")
args = parser.parse_args()


def fail(message):
    print(f"spare plan: {message}", file=sys.stderr)
    sys.exit(1)


print("spare plan: reading the netlist, the DEF and the spare listing", flush=True)
instances = netlist.read_netlist(args.netlist)
cells = netlist.read_cells()
design = netlist.Netlist(instances, cells)
places = netlist.read_def_places(args.def_file)
sizes = netlist.read_cell_sizes()


def centre(name):
    master, x, y, orient = places[name]
    width, height = sizes[master]
    return (x / 1000 + width / 2, y / 1000 + height / 2)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def register_q(prefix):
    found = [name for name, (master, pins) in instances.items()
             if name.startswith(prefix + "$") and cells.get(master, {}).get("sequential")]
    if len(found) != 1:
        fail(f"{len(found)} registers named {prefix}")
    return instances[found[0]][1]["Q"], found[0]


def single_driver(net, masters):
    if net not in design.driver:
        fail(f"net {net} has no driver")
    name, pin = design.driver[net]
    if not re.fullmatch(masters, instances[name][0]):
        fail(f"net {net} is driven by {instances[name][0]}, not {masters}")
    return name

# Find the old judgement, D = (hold and Q) or (condition and comparison), drawn as an a22oi and an inverter
register = instances.get(args.register)
if register is None:
    fail(f"no register {args.register}")
d_net = register[1]["D"]
q_net = register[1]["Q"]
inverter = single_driver(d_net, r"sg13g2_inv_\d+")
judge = single_driver(instances[inverter][1]["A"], r"sg13g2_a22oi_\d+")
judge_pins = instances[judge][1]
pairs = [("A1", "A2"), ("B1", "B2")]
hold_pairs = [pair for pair in pairs if q_net in (judge_pins[pair[0]], judge_pins[pair[1]])]
if len(hold_pairs) != 1:
    fail(f"{judge} has no single pair with the register's own output")
load_pair = [pair for pair in pairs if pair != hold_pairs[0]][0]
first_bit = register_q(f"{args.source}[0]")[0]
condition_bit = register_q(f"{args.source}[15]")[0]
reach_pin = condition_pin = None
for pin in load_pair:
    boundary = design.cone(judge_pins[pin])[1]
    if first_bit in boundary and condition_bit not in boundary:
        reach_pin = pin
    elif condition_bit in boundary and first_bit not in boundary:
        condition_pin = pin
if reach_pin is None or condition_pin is None:
    fail(f"{judge}: no pin carries the correction comparison alone")
reach_net = judge_pins[reach_pin]
print(f"spare plan: {args.register} D {d_net} <= {inverter} <= {judge}; "
      f"comparison {reach_net} on {reach_pin}, condition {judge_pins[condition_pin]} on {condition_pin}")

# Take the comparison and each bit of the failed rows field as the leaves of an OR tree
low, high = (int(value) for value in args.bits.split(":"))
leaves = [("reach", reach_net, centre(design.driver[reach_net][0]))]
for bit in range(low, high + 1):
    net, name = register_q(f"{args.source}[{bit}]")
    leaves.append((f"{args.source}[{bit}]", net, centre(name)))
sink = centre(judge)

# Collect the free gates of the groups nearest the logic that they join
groups = []
for line in open(args.spares):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.split()
    members = [fields[index:index + 5] for index in range(3, len(fields), 5)]
    groups.append((fields[0], (float(fields[1]), float(fields[2])), members))
logic_centre = (sum(leaf[2][0] for leaf in leaves) / len(leaves), sum(leaf[2][1] for leaf in leaves) / len(leaves))
groups.sort(key=lambda group: distance(group[1], logic_centre))
kinds = {"sg13g2_nor2_1": "nor", "sg13g2_nand2_1": "nand", "sg13g2_a22oi_1": "aoi", "sg13g2_mux2_1": "mux"}
candidates = []
ties = {}
for group_name, group_centre, members in groups[:args.groups]:
    for name, master, x, y, state in members:
        if name not in instances or instances[name][0] != master:
            fail(f"spare {name} is not a {master} in the netlist")
        if master in ("sg13g2_tiehi", "sg13g2_tielo"):
            ties.setdefault(group_name, []).append((master, instances[name][1]["L_HI" if master == "sg13g2_tiehi" else "L_LO"], centre(name)))
        if state == "free" and master in kinds:
            candidates.append((name, kinds[master], centre(name), group_name))
print(f"spare plan: {len(candidates)} free gates in the {args.groups} nearest groups "
      f"({', '.join(group[0] for group in groups[:args.groups])})")

# Polarity of each form as (input, output, form), P for the true OR and N for its complement
forms = {"nor": [("P", "N", "nor")], "nand": [("N", "P", "nand")],
         "aoi": [("P", "N", "nor"), ("N", "P", "nand")], "mux": [("P", "P", "or"), ("N", "N", "and")]}
gates = len(leaves) - 1
leaf_ids = [f"L{index}" for index in range(len(leaves))]


def outputs(children, assignment):
    """Output polarities that each gate can give, from the leaves up."""
    memo = {}

    def reach(node):
        if node.startswith("L"):
            return {"P"}
        if node not in memo:
            left, right = (reach(child) for child in children[node])
            memo[node] = {out for inp, out, form in forms[candidates[assignment[node]][1]] if inp in left and inp in right}
        return memo[node]
    return reach


def position(node, assignment):
    return leaves[int(node[1:])][2] if node.startswith("L") else candidates[assignment[node]][2]


def path_to_reach(children):
    parent = {child: node for node, pair in children.items() for child in pair}
    path = []
    node = "L0"
    while node in parent:
        path.append(node)
        node = parent[node]
    path.append(node)
    return path


# Weigh the wire of every new connection. The comparison's path counts three times and each of its gates as 40 um,
# since it already carries the worst crossing into the register.
REACH_WEIGHT = 3.0
LEVEL_COST = 40.0


def cost(children, assignment):
    if "P" not in outputs(children, assignment)("G0"):
        return math.inf
    total = 0.0
    critical = set(path_to_reach(children))
    for node, pair in children.items():
        for child in pair:
            length = distance(position(child, assignment), position(node, assignment))
            total += length * (REACH_WEIGHT if child in critical else 1.0)
    total += distance(position("G0", assignment), sink) * REACH_WEIGHT
    total += LEVEL_COST * (len(critical) - 1)
    return total


def random_tree(generator):
    pool = list(leaf_ids)
    generator.shuffle(pool)
    children = {}
    names = [f"G{index}" for index in range(gates - 1, -1, -1)]
    for name in names:
        first = pool.pop(generator.randrange(len(pool)))
        second = pool.pop(generator.randrange(len(pool)))
        children[name] = [first, second]
        pool.append(name)
    return children


def subtree(children, node):
    found = {node}
    for child in children.get(node, []):
        found |= subtree(children, child)
    return found


def neighbour(children, assignment, generator):
    children = {node: list(pair) for node, pair in children.items()}
    assignment = dict(assignment)
    move = generator.random()
    if move < 0.5:
        slots = [(node, side) for node in children for side in (0, 1)]
        (first, first_side), (second, second_side) = generator.sample(slots, 2)
        a, b = children[first][first_side], children[second][second_side]
        if a in subtree(children, second) or b in subtree(children, first):
            return children, assignment
        children[first][first_side], children[second][second_side] = b, a
    else:
        node = generator.choice(list(assignment))
        cell = generator.randrange(len(candidates))
        holder = [other for other, used in assignment.items() if used == cell]
        if holder:
            assignment[holder[0]] = assignment[node]
        assignment[node] = cell
    return children, assignment


# Search trees and gate choices by annealing, with a fixed seed so that the plan repeats exactly
generator = random.Random(12)
best = None
for start in range(args.starts):
    children = random_tree(generator)
    assignment = dict(zip(children, generator.sample(range(len(candidates)), gates)))
    current = cost(children, assignment)
    temperature = 200.0
    for step in range(args.steps):
        trial_children, trial_assignment = neighbour(children, assignment, generator)
        trial = cost(trial_children, trial_assignment)
        if trial <= current or (trial < math.inf and generator.random() < math.exp((current - trial) / temperature)):
            children, assignment, current = trial_children, trial_assignment, trial
        temperature = max(1.0, temperature * 0.9995)
        if best is None or current < best[0]:
            best = (current, {node: list(pair) for node, pair in children.items()}, dict(assignment))
if best is None or best[0] == math.inf:
    fail("no spare gates give the OR tree")
total, children, assignment = best

# Settle each gate's form from the root down, the root giving the true OR
reach = outputs(children, assignment)
form_of = {}


def settle(node, polarity):
    if node.startswith("L"):
        return
    for inp, out, form in forms[candidates[assignment[node]][1]]:
        if out == polarity and all(inp in reach(child) for child in children[node]):
            form_of[node] = (inp, out, form)
            for child in children[node]:
                settle(child, inp)
            return
    raise AssertionError(node)


settle("G0", "P")
critical = set(path_to_reach(children))

# Move each used gate's inputs off their ties onto the tree and its output onto a net of its own, then the
# judgement's comparison pin onto the root
edits = []
node_net = {}
for index, node in enumerate(sorted(children, key=lambda name: int(name[1:]))):
    node_net[node] = "eco_1_2_refresh_reason" if node == "G0" else f"eco_1_2_refresh_or_{index}"


def net_of(node):
    return leaves[int(node[1:])][1] if node.startswith("L") else node_net[node]


def label(node):
    return leaves[int(node[1:])][0] if node.startswith("L") else node_net[node]


def tie_net(group, master, near):
    options = [tie for tie in ties.get(group, []) if tie[0] == master]
    if not options:
        fail(f"group {group} has no {master}")
    return min(options, key=lambda tie: distance(tie[2], near))[1]


rows = []
for node in sorted(children, key=lambda name: int(name[1:])):
    name, kind, place, group = candidates[assignment[node]]
    master, pins = instances[name]
    inp, out, form = form_of[node]
    first, second = children[node]
    if second in critical:
        first, second = second, first
    if kind in ("nor", "nand"):
        wanted = {"A": net_of(first), "B": net_of(second)}
    elif form == "nor":
        wanted = {"A1": net_of(first), "B1": net_of(second), "A2": "sg13g2_tiehi", "B2": "sg13g2_tiehi"}
    elif form == "nand":
        wanted = {"A1": net_of(first), "A2": net_of(second), "B1": "sg13g2_tielo", "B2": "sg13g2_tielo"}
    elif form == "or":
        wanted = {"A0": net_of(first), "S": net_of(second), "A1": "sg13g2_tiehi"}
    else:
        wanted = {"A1": net_of(first), "S": net_of(second), "A0": "sg13g2_tielo"}
    group_ties = {tie[1]: tie[0] for tie in ties.get(group, [])}
    for pin in cells[master]["inputs"]:
        current = pins.get(pin)
        if current not in group_ties:
            fail(f"spare {name} pin {pin} is on {current}, not on a tie of its group")
        target = wanted[pin]
        if target.startswith("sg13g2_tie"):
            if group_ties[current] == target:
                continue
            target = tie_net(group, target, place)
        edits.append(("disconnect", name, pin, current))
        edits.append(("connect", name, pin, target))
    output_pin = list(cells[master]["outputs"])[0]
    if pins.get(output_pin):
        fail(f"spare {name} output {output_pin} is already on {pins[output_pin]}")
    edits.append(("connect", name, output_pin, node_net[node]))
    rows.append((node_net[node], name, group, form, label(first), label(second)))
edits.append(("disconnect", judge, reach_pin, reach_net))
edits.append(("connect", judge, reach_pin, node_net["G0"]))

# Write the edit list
with open(args.plan, "w") as plan:
    plan.write("# Generated by eco/1_2/spare_plan.py from the 1.1 netlist, its DEF and the spare listing. Do not edit.\n")
    plan.write(f"# {args.register} loads (threshold != 0) and not bit 15 and (corrections >= threshold or any bit of "
               f"{args.source}[{high}:{low}])\n")
    plan.write(f"# Pin {reach_pin} of {judge} takes the OR of {reach_net} (the comparison) and the {high - low + 1} bits\n")
    for row in rows:
        plan.write(f"# {row[0]} = {row[3]}({row[4]}, {row[5]}) on {row[1]}\n")
    plan.write("\n")
    for kind, inst, pin, net in edits:
        if kind == "disconnect":
            plan.write(f"eco_disconnect {{{inst}}} {pin} {{{net}}}\n")
        else:
            plan.write(f"eco_connect {{{inst}}} {pin} {{{net}}}\n")

# Report the plan
lines = [f"spare plan: {len(rows)} gates in {len({row[2] for row in rows})} groups, "
         f"weighted wire {total:.0f} um, comparison {len(critical) - 1} gates deep"]
for row in rows:
    lines.append(f"spare plan: {row[0]:<26} {row[3]:<4} {row[1]:<22} ({row[4]}, {row[5]})")
print("\n".join(lines))
if args.report:
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
