# Bad inputs for the ECO's own checks

import argparse
import re
import sys

import defio

parser = argparse.ArgumentParser()
parser.add_argument("case", choices=["plan", "moved_wire", "short", "moved_cell"])
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--net", help="plan: the net whose spare pin stays on its tie")
parser.add_argument("--changed", help="nets that the ECO changes")
args = parser.parse_args()


def fail(message):
    sys.exit(f"bad case: {message}")


# A plan that leaves one bit of the field on its spare pin's tie
if args.case == "plan":
    lines = open(args.input).readlines()
    target = next((line.split()[1:3] for line in lines if line.startswith("eco_connect") and line.split()[3] == f"{{{args.net}}}"), None)
    if target is None:
        fail(f"no edit connects {args.net}")
    kept = [line for line in lines if line.split()[1:3] != target or not line.startswith(("eco_connect", "eco_disconnect"))]
    open(args.output, "w").writelines(kept)
    print(f"bad case: {target[0]} {target[1]} left on its tie instead of {args.net}")
    sys.exit(0)

changed = {line.strip() for line in open(args.changed) if line.strip()} if args.changed else set()
design = defio.Def(args.input)

# A held net with one Metal5 wire moved by a track
if args.case == "moved_wire":
    for index, entry in enumerate(design.sections["NETS"]):
        if defio.entry_name(entry) in changed:
            continue
        match = re.search(r"(NEW|ROUTED) Metal5 \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", entry)
        if match:
            x = int(match.group(2))
            moved = match.group(0).replace(f"( {x} ", f"( {x + 480} ", 1)
            design.sections["NETS"][index] = entry.replace(match.group(0), moved, 1)
            print(f"bad case: a Metal5 wire of {defio.entry_name(entry)} moved by 0.48 um")
            break
    else:
        fail("no held net has a Metal5 wire")

# A changed net given a copy of a held net's Metal2 wire, which shorts the two
if args.case == "short":
    donor = next(entry for entry in design.sections["NETS"]
                 if defio.entry_name(entry) not in changed and re.search(r"NEW Metal2 \( \d+ \d+ \) \( (\d+|\*) (\d+|\*) \)", entry))
    wire = re.search(r"NEW Metal2 \( \d+ \d+ \) \( (\d+|\*) (\d+|\*) \)", donor).group(0)
    for index, entry in enumerate(design.sections["NETS"]):
        if defio.entry_name(entry) in changed and "+ ROUTED" in entry:
            design.sections["NETS"][index] = entry.rstrip().rstrip(";").rstrip() + f"\n      {wire} ;\n"
            print(f"bad case: {defio.entry_name(entry)} given a wire of {defio.entry_name(donor)}")
            break

# A routed DEF with one cell moved by a site
if args.case == "moved_cell":
    entry = design.sections["COMPONENTS"][0]
    match = re.search(r"\( (\d+) (\d+) \)", entry)
    design.sections["COMPONENTS"][0] = entry.replace(match.group(0), f"( {int(match.group(1)) + 480} {match.group(2)} )", 1)
    print(f"bad case: {defio.entry_name(entry)} moved by one site")

design.write(args.output)
