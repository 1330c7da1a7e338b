import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("spef_file")
parser.add_argument("wire", help="parasitics of a long pad net, with PAD, FEED and NET:n for its nodes")
parser.add_argument("moved_def")
parser.add_argument("moved_spef")
parser.add_argument("--clock", default="core_clk", help="clock whose feed buffer is moved")
parser.add_argument("--move", nargs=2, type=float, default=[0.0, 150.0], metavar=("X", "Y"), help="um")
arguments = parser.parse_args()

# pad, pad output net and feed buffer from the DEF
units = None
places = {}
connections = {}
with open(arguments.def_file) as source:
    section = None
    for line in source:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words and words[0] in ("COMPONENTS", "SPECIALNETS", "NETS") and len(words) == 3:
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        elif section == "COMPONENTS" and words[:1] == ["-"]:
            found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if found:
                places[words[1]] = (int(found.group(1)), int(found.group(2)))
        elif section in ("SPECIALNETS", "NETS") and words[:1] == ["-"]:
            connections.setdefault(words[1], []).extend(re.findall(r"\( (\S+) (\S+) \)", line))
if not units:
    sys.exit(f"no distance units in {arguments.def_file}")

outputs = {inst for pins in connections.values() for inst, pin in pins if pin == "p2c"}
pads = [inst for inst, pin in connections.get(arguments.clock, []) if pin == "pad" and inst in outputs]
if len(pads) != 1:
    sys.exit(f"clock {arguments.clock}: {len(pads)} input pads found")
pad = pads[0]
net = next(name for name, pins in connections.items() if (pad, "p2c") in pins)
loads = [(inst, pin) for inst, pin in connections[net] if inst != pad]
if len(loads) != 1 or loads[0][0] not in places:
    sys.exit(f"pad net {net} has {len(loads)} loads, not one placed feed buffer")
feed, feed_pin = loads[0]

# the feed buffer moved into the core
moved = (places[feed][0] + round(arguments.move[0] * units), places[feed][1] + round(arguments.move[1] * units))
with open(arguments.def_file) as source, open(arguments.moved_def, "w") as target:
    done = False
    for line in source:
        if not done and line.split()[:2] == ["-", feed]:
            line = re.sub(r"\( -?\d+ -?\d+ \)", f"( {moved[0]} {moved[1]} )", line, count=1)
            done = True
        target.write(line)
print(f"moved {feed} from {places[feed]} to {moved}")

# the long wire in place of the net's own parasitics, on the net's own connections
with open(arguments.spef_file) as source:
    spef = source.read()
names = {name: index for index, name in re.findall(r"^(\*\d+) (\S+)$", spef, re.M)}
for name in (pad, net, feed):
    if name not in names:
        sys.exit(f"{name} is not in the name map of {arguments.spef_file}")
own = re.search(rf"^\*D_NET {re.escape(names[net])} .*?^\*END\n", spef, re.M | re.S)
connection = re.search(r"^\*CONN\n.*?(?=^\*CAP)", own.group(0), re.M | re.S) if own else None
if not connection:
    sys.exit(f"no parasitics of {net} in {arguments.spef_file}")


def node(label):
    if label == "PAD":
        return f"{names[pad]}:p2c"
    if label == "FEED":
        return f"{names[feed]}:{feed_pin}"
    if label.startswith("NET:"):
        return f"{names[net]}:{label[4:]}"
    sys.exit(f"unknown node {label} in {arguments.wire}")


section = []
total = 0.0
part = None
with open(arguments.wire) as wire:
    for line in wire:
        words = line.split()
        if not words or words[0].startswith("//"):
            continue
        if words[0] in ("*CAP", "*RES"):
            part = words[0]
            section.append(part)
        elif part == "*CAP" and len(words) == 3:
            section.append(f"{words[0]} {node(words[1])} {words[2]}")
            total += float(words[2])
        elif part == "*RES" and len(words) == 4:
            section.append(f"{words[0]} {node(words[1])} {node(words[2])} {words[3]}")
        else:
            sys.exit(f"line of {arguments.wire} not read: {line.strip()}")
text = f"*D_NET {names[net]} {total:g}\n{connection.group(0)}" + "\n".join(section) + "\n*END\n"
with open(arguments.moved_spef, "w") as target:
    target.write(spef[:own.start()] + text + spef[own.end():])
print(f"gave {net} the wire of {arguments.wire}, {total * 1000:.1f} fF")
