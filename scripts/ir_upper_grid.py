#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_upper_grid.py  Top's M6-M9 drop with distributed slice loads
# ----------------------------------------------------------------------------
"""Static drop of the top's grid from M6 to M9 with each slice's current spread
over its landings, where sign-off's solver puts a hardened block's whole
current on one node near its centre.

The network holds the top's stripes and vias of M6 to M9 from the routed DEF.
The bump feed points are ideal. Each slice draws its sign-off power over the
top's M6-M7 landings on its pins, in equal parts, and its M6 pins from its LEF
join those landings as the straps that they are. Each cell of the
top draws its sign-off power at the nearest M6 node of its net, so the drop
below M6 in the strips is not counted here.
"""
import argparse
import bisect
import collections
import csv
import json
import math
import pathlib
import re
import sys
import tomllib

import numpy as np

SHEET = {"M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT = {"via6_7": ("M6", "M7", 8.2), "via7_8": ("M7", "M8", 8.2), "via8_9": ("M8", "M9", 6.3)}
HORIZONTAL = {"M6", "M8"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_def(path, nets):
    units = 1000.0
    stripes = {net: [] for net in nets}
    vias = {net: [] for net in nets}
    slices, cells = [], {}
    section, net = None, None
    point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*) \)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith(("COMPONENTS", "SPECIALNETS")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            found = re.match(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if found:
                name, master, x, y = found.groups()
                name = name.replace("\\", "")
                if master == "mcp_slice":
                    slices.append((name, int(x) / units, int(y) / units))
                else:
                    cells[name] = (int(x) / units, int(y) / units)
        elif section == "SPECIALNETS":
            found = re.match(r"\s*- (\S+)", line)
            if found:
                net = found.group(1)
                continue
            if net not in nets:
                continue
            found = re.search(r"(?:ROUTED|NEW) (M[6-9]) (\d+) \+ SHAPE STRIPE (.*)", line)
            if not found:
                continue
            layer, width, rest = found.group(1), int(found.group(2)) / units, found.group(3)
            points = point.findall(rest)
            if width == 0:
                name = rest.split()[-1]
                kind = name[:6]
                if kind in CUT and CUT[kind][0] == layer:
                    rows, cols = map(int, re.match(r"via\d_\d_\d+_\d+_(\d+)_(\d+)", name).groups())
                    x, y = int(points[0][0]) / units, int(points[0][1]) / units
                    vias[net].append((kind, x, y, CUT[kind][2] / (rows * cols)))
                continue
            (x0, y0), (x1, y1) = points[0], points[1]
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            stripes[net].append((layer, width, int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units))
    return stripes, vias, slices, cells


def solve(net, stripes, vias, sources, slice_boxes, slice_amps, cell_amps, cells):
    index = {}

    def node(layer, x, y):
        key = (layer, round(x, 3), round(y, 3))
        if key not in index:
            index[key] = len(index)
        return index[key]

    edges = []
    for kind, x, y, ohms in vias:
        low, high, _ = CUT[kind]
        edges.append((node(low, x, y), node(high, x, y), 1.0 / ohms))

    # Nodes on each stripe, chained along it
    by_layer = collections.defaultdict(list)
    for key in list(index):
        by_layer[key[0]].append(key)
    for layer, width, x0, y0, x1, y1 in stripes:
        along = 0 if layer in HORIZONTAL else 1
        low, high = sorted(((x0, y0)[along], (x1, y1)[along]))
        centre = (y0, x0)[along]
        found = [key for key in by_layer[layer]
                 if abs(key[2 - along] - centre) <= width / 2 + 1e-3 and low - 1e-3 <= key[1 + along] <= high + 1e-3]
        found.sort(key=lambda key: key[1 + along])
        for first, second in zip(found, found[1:]):
            length = second[1 + along] - first[1 + along]
            if length > 0:
                edges.append((index[first], index[second], width / (SHEET[layer] * length)))

    count = len(index)
    load = np.zeros(count)

    # Slices: their current over the M6-M7 landings on their pins
    for (name, x0, y0, x1, y1), amps in zip(slice_boxes, slice_amps):
        landings = [key for key in index if key[0] == "M6" and x0 <= key[1] <= x1 and y0 <= key[2] <= y1]
        if not landings:
            fail(f"{net}: no landing on {name}")
        load[[index[key] for key in landings]] += amps / len(landings)

    # Top cells: at the nearest M6 node of the net, strap by strap
    straps = collections.defaultdict(list)
    for key in index:
        if key[0] == "M6":
            straps[key[2]].append(key[1])
    strap_ys = sorted(straps)
    for y in strap_ys:
        straps[y].sort()
    for name, amps in cell_amps.items():
        if name not in cells:
            continue
        x, y = cells[name]
        at = bisect.bisect_left(strap_ys, y)
        best = None
        for strap_y in strap_ys[max(0, at - 1):at + 1]:
            xs = straps[strap_y]
            position = bisect.bisect_left(xs, x)
            for strap_x in xs[max(0, position - 1):position + 1]:
                distance = abs(strap_x - x) + abs(strap_y - y)
                if best is None or distance < best[0]:
                    best = (distance, strap_x, strap_y)
        load[index[("M6", best[1], best[2])]] += amps

    # Feed points: the M8-M9 crossings under the bump pads
    fixed = np.zeros(count, dtype=bool)
    for x, y in sources:
        key = ("M9", round(x, 3), round(y, 3))
        if key not in index:
            fail(f"{net}: feed point ({x}, {y}) is no M9 node")
        fixed[index[key]] = True

    first = np.array([edge[0] for edge in edges])
    second = np.array([edge[1] for edge in edges])
    conductance = np.array([edge[2] for edge in edges])
    diagonal = np.bincount(first, conductance, count) + np.bincount(second, conductance, count)
    free = ~fixed
    if np.any(diagonal[free] == 0):
        fail(f"{net}: {int(np.sum(diagonal[free] == 0))} nodes joined to nothing")

    def apply(drop):
        flow = conductance * (drop[first] - drop[second])
        result = np.bincount(first, flow, count) - np.bincount(second, flow, count)
        result[fixed] = 0.0
        return result

    # Conjugate gradients on the free nodes, with the diagonal as preconditioner
    drop = np.zeros(count)
    residual = load.copy()
    residual[fixed] = 0.0
    inverse = np.where(free, 1.0 / np.where(diagonal > 0, diagonal, 1.0), 0.0)
    step = inverse * residual
    rho = residual @ step
    norm = np.linalg.norm(load[free])
    for iteration in range(200000):
        product = apply(step)
        alpha = rho / (step @ product)
        drop += alpha * step
        residual -= alpha * product
        if np.linalg.norm(residual) < 1e-9 * norm:
            break
        preconditioned = inverse * residual
        rho_next = residual @ preconditioned
        step = preconditioned + (rho_next / rho) * step
        rho = rho_next
    else:
        fail(f"{net}: the solver did not converge")
    worst = int(np.argmax(drop))
    keys = list(index)
    return drop[worst], keys[worst], iteration, count, len(edges), float(np.sum(load))


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--config", required=True, help="the top's sign-off configuration, for its feed points")
parser.add_argument("--top-power", required=True, help="instances.tsv of the top's sign-off power check")
parser.add_argument("--slice-report", required=True, help="report.json of the slice's sign-off run")
parser.add_argument("--slice-lef", required=True, help="the slice's abstract")
parser.add_argument("--supply", type=float, default=0.63)
parser.add_argument("--limit", type=float, required=True, help="limit in percent of the supply")
args = parser.parse_args()

config = tomllib.loads(pathlib.Path(args.config).read_text())
slice_mw = json.loads(pathlib.Path(args.slice_report).read_text())["figures"].get("power_mw")
if not slice_mw:
    fail("no power_mw in the slice's report")
cell_watts = {}
with open(args.top_power) as file:
    for row in csv.DictReader(file, delimiter="\t"):
        cell_watts[row["instance"].replace("\\", "")] = float(row["total_w"])
if not cell_watts:
    fail("no instance power in the top's report")

stripes, vias, slices, cells = read_def(args.def_file, ("VDD", "VSS"))

# The slice's size and its M6 supply pins, from its abstract
lef = pathlib.Path(args.slice_lef).read_text()
width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef).groups())
pins = {}
for net in ("VDD", "VSS"):
    block = re.search(rf"PIN {net}\b(.*?)END {net}", lef, re.S).group(1)
    pins[net] = [tuple(map(float, rect)) for rect in re.findall(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", block)]
    if not pins[net]:
        fail(f"no {net} pin in the slice's LEF")
boxes = [(name, x, y, x + width, y + height) for name, x, y in slices]
if len(boxes) != 6:
    fail(f"{len(boxes)} slices in the top")
for net in ("VDD", "VSS"):
    for name, x, y in slices:
        for x0, y0, x1, y1 in pins[net]:
            stripes[net].append(("M6", y1 - y0, x + x0, y + (y0 + y1) / 2, x + x1, y + (y0 + y1) / 2))

failed = 0
print(f"slices: 6 x {slice_mw:.1f} mW; top cells: {1e3 * sum(cell_watts.values()):.1f} mW; supply {args.supply} V")
for net in ("VDD", "VSS"):
    sources = [(x, y) for layer, x, y in config["power"]["sources"][net]]
    amps = [slice_mw * 1e-3 / args.supply] * 6
    cell_amps = {name: watts / args.supply for name, watts in cell_watts.items() if name in cells}
    drop, where, iterations, nodes, edges, total = solve(net, stripes[net], vias[net], sources, boxes, amps, cell_amps, cells)
    percent = 100 * drop / args.supply
    verdict = "pass" if percent <= args.limit else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict} {net}: {percent:.3f}% ({1e3 * drop:.2f} mV, limit {args.limit}%) at {where[0]} "
          f"({where[1]:.2f}, {where[2]:.2f}); {1e3 * total:.1f} mA over {nodes} nodes and {edges} resistors, "
          f"{iterations} iterations; at 1.25 x peak {1.25 * percent:.3f}%")
sys.exit(1 if failed else 0)
