#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py  Hand-off views of one level against its layout
# ----------------------------------------------------------------------------
import argparse
import fnmatch
import re
import sys
import tomllib

failures = []
lines = []


def record(name, value, passed=True):
    lines.append(f"{name:<34} {value:<52} {'ok' if passed else 'FAIL'}")
    if not passed:
        failures.append(name)


# ============================================================================
# GDS: the level's cell, and each block's content as in its own GDS
# ============================================================================
def cell_content(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        children[name] = children.get(name, 0) + instance.size()
    return shapes, children


def check_gds(args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    record("gds top cell", ",".join(tops), tops == [args.level])
    if tops != [args.level]:
        return
    top = layout.cell(args.level)

    empty = []
    for cell in layout.each_cell():
        if cell.is_empty() and cell.child_instances() == 0:
            empty.append(cell.name)
    unexpected = [name for name in empty if not any(fnmatch.fnmatch(name, p) for p in args.empty)]
    record("gds empty cells", ",".join(sorted(empty)) or "none", not unexpected)

    for block in args.block:
        name, path, placements = block.split("=")[0], *block.split("=")[1].split(":")
        cell = layout.cell(name)
        if cell is None:
            record(f"gds {name}", "absent", False)
            continue
        own = db.Layout()
        own.read(path)
        reference = own.cell(name)
        if reference is None:
            record(f"gds {name} reference", f"no cell {name} in {path}", False)
            continue
        here = cell_content(layout, cell)
        there = cell_content(own, reference)
        shapes = sum(here[0].values())
        instances = sum(here[1].values())
        record(f"gds {name} content", f"{shapes} shapes, {instances} instances",
               here == there and shapes > 0)
        placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        record(f"gds {name} placements", str(placed), placed == int(placements))


# ============================================================================
# LEF: pin sides and supply layers
# ============================================================================
def read_lef(path, macro):
    pins = {}
    size = None
    current = None
    layer = None
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                current = words[1]
                pins[current] = {"use": "SIGNAL", "direction": None, "rects": []}
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            elif current and words[0] == "USE":
                pins[current]["use"] = words[1]
            elif current and words[0] == "DIRECTION":
                pins[current]["direction"] = words[1]
            elif current and words[0] == "LAYER":
                layer = words[1]
            elif current and words[0] == "RECT":
                pins[current]["rects"].append((layer, *map(float, words[1:5])))
            elif words[:2] == ["END", macro]:
                break
    return size, pins


def def_supply_layers(path):
    layers = set()
    supply = False
    with open(path) as design:
        for line in design:
            if line.startswith("END PINS"):
                break
            if line.lstrip().startswith("- "):
                supply = "USE POWER" in line or "USE GROUND" in line
            elif supply and "+ LAYER" in line:
                layers.add(line.split()[2])
    return layers


def edge(rect, size):
    _, x1, y1, x2, y2 = rect
    width, height = size
    sides = []
    if x1 <= 0.0:
        sides.append("west")
    if x2 >= width:
        sides.append("east")
    if y1 <= 0.0:
        sides.append("south")
    if y2 >= height:
        sides.append("north")
    return sides


def check_lef(args):
    size, pins = read_lef(args.lef, args.level)
    record("lef macro size", f"{size[0]} x {size[1]} um" if size else "none", size is not None)
    if size is None:
        return
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    record("lef pins", f"{len(pins)} ({len(signals)} signal, {len(supplies)} supply)", len(signals) > 0)

    sides = {}
    stray = []
    for name, pin in signals.items():
        found = {side for rect in pin["rects"] for side in edge(rect, size)}
        if len(found) != 1 or not found <= set(args.sides):
            stray.append(name)
        for side in found:
            sides[side] = sides.get(side, 0) + 1
    summary = ", ".join(f"{side} {count}" for side, count in sorted(sides.items()))
    record("lef signal pin sides", summary, not stray)
    if stray:
        record("lef pins off the allowed edges", ",".join(sorted(stray)[:5]), False)

    layers = {rect[0] for pin in supplies.values() for rect in pin["rects"]}
    expected = def_supply_layers(args.def_file)
    if args.bumps:
        with open(args.bumps, "rb") as config:
            sources = tomllib.load(config)["power"]["sources"]
        bump_layers = {point[0] for points in sources.values() for point in points}
        record("bump landing layer", ",".join(sorted(bump_layers)), bump_layers == expected)
    names = sorted(supplies)
    record("lef supply pins", f"{','.join(names)} on {','.join(sorted(layers))}",
           layers == expected and names == sorted(args.supplies))
    rects = {name: len(pin["rects"]) for name, pin in supplies.items()}
    record("lef supply shapes", ", ".join(f"{name} {count}" for name, count in sorted(rects.items())),
           all(rects.values()))
    return set(signals)


# ============================================================================
# Liberty: pins, arcs, and the port checks
# ============================================================================
def check_lib(args, path, lef_pins, inputs, outputs, clocks):
    tag = path.rsplit("/", 1)[-1]
    cell = None
    pin = None
    related = None
    arcs = {}
    by_pin = {}
    pins = set()
    with open(path) as lib:
        for line in lib:
            match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                pins.add(pin)
                continue
            if re.match(r"\s*timing\s*\(\s*\)", line):
                related = None
                continue
            match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
            if match:
                related = match.group(1)
                continue
            match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if match and pin:
                kind = match.group(1)
                arcs[kind] = arcs.get(kind, 0) + 1
                by_pin.setdefault(pin, set()).add((kind, related))
    record(f"{tag} cell", str(cell), cell == args.level)
    record(f"{tag} pins", str(len(pins)), pins == lef_pins)
    if pins != lef_pins:
        missing = sorted(lef_pins - pins)[:3] + sorted(pins - lef_pins)[:3]
        record(f"{tag} pins unlike the lef", ",".join(missing), False)
    record(f"{tag} arcs", str(sum(arcs.values())), sum(arcs.values()) > 0)
    for kind, count in sorted(arcs.items()):
        record(f"{tag} {kind}", str(count))

    for pattern in inputs:
        ports = [name for name in pins if fnmatch.fnmatch(name, pattern)]
        bare = [name for name in ports
                if not any({("setup_rising", clock), ("hold_rising", clock)} <= by_pin.get(name, set())
                           for clock in clocks)]
        record(f"{tag} {pattern} setup and hold", f"{len(ports) - len(bare)} of {len(ports)}", ports and not bare)
    for pattern in outputs:
        ports = [name for name in pins if fnmatch.fnmatch(name, pattern)]
        bare = [name for name in ports if not any(("rising_edge", clock) in by_pin.get(name, set())
                                                  for clock in clocks)]
        record(f"{tag} {pattern} clock to output", f"{len(ports) - len(bare)} of {len(ports)}", ports and not bare)


# ============================================================================
# Main
# ============================================================================
parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lib", nargs="+", required=True)
parser.add_argument("--block", action="append", default=[], help="NAME=GDS:PLACEMENTS")
parser.add_argument("--empty", action="append", default=[], help="cells allowed without layout")
parser.add_argument("--sides", nargs="+", required=True)
parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--bumps", help="sign-off configuration that holds the bump points")
parser.add_argument("--clock", required=True)
parser.add_argument("--inputs", nargs="+", default=[])
parser.add_argument("--outputs", nargs="+", default=[])
parser.add_argument("--shift-lib", nargs="+", default=[], help="timing views of the shift mode")
parser.add_argument("--shift-inputs", nargs="+", default=[])
parser.add_argument("--shift-outputs", nargs="+", default=[])
parser.add_argument("--shift-clocks", nargs="+", default=[], help="clocks of the scan chains, the first chain's apb_clk too")
args = parser.parse_args()

check_gds(args)
signals = check_lef(args)
for path in args.lib:
    check_lib(args, path, signals or set(), args.inputs, args.outputs, [args.clock])
for path in args.shift_lib:
    check_lib(args, path, signals or set(), args.shift_inputs, args.shift_outputs, args.shift_clocks or [args.clock])

print("\n".join(lines))
if failures:
    print(f"views check: {len(failures)} failed: {', '.join(failures)}")
    sys.exit(1)
