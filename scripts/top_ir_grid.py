#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# top_ir_grid.py  Static drop of the top's whole M1-M9 grid
# ----------------------------------------------------------------------------
"""Static drop of the top's whole supply grid, M1 to M9, at peak power.

Sign-off's solver puts a hardened block's whole current on one node near its
centre. Here each slice draws its sign-off power over the top's M6-M7 landings
on its pins, in equal parts, and every top cell draws its own at the centre of
its followpin. The M1-M2 via rows that run along the followpins are spread
over the rail, and a bar cut counts as the number of cuts that its class in
the technology LEF gives (a 24 x 288 nm cut of V5 counts as eight).
"""
import argparse
import collections
import csv
import hashlib
import json
import pathlib
import re
import subprocess
import sys
import time
import tomllib
import zlib

import numpy as np

NETS = ("VDD", "VSS")
SLICE_MASTER = "mcp_slice"


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def read_text(path, what):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"{what} unreadable: {error}")


# ============================================================================
# Kit: layers, vias, cells and resistance
# ============================================================================
def read_lefs(paths, units):
    layers, widths, vias, cells, classes = [], {}, {}, {}, {}
    for path in paths:
        text = read_text(path, "LEF")
        for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*TYPE (\S+) ;", body, re.M)
            if kind and kind.group(1) in ("ROUTING", "CUT"):
                layers.append((name, kind.group(1)))
                width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
                if width:
                    widths[name] = float(width.group(1))
                for _, short, long, cuts in re.findall(
                        r"CUTCLASS (\S+) WIDTH ([\d.]+) LENGTH ([\d.]+)(?: CUTS (\d+))? ;", body):
                    size = tuple(sorted((round(float(short) * units), round(float(long) * units))))
                    classes.setdefault(name, {})[size] = int(cuts or 1)
        for name, body in re.findall(r"^VIA (\S+)[^\n]*$(.*?)^END \1\s*$", text, re.M | re.S):
            shapes = collections.defaultdict(list)
            for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s*RECT[^;]*;)+)", body):
                for rect in re.findall(r"RECT ([-\d.\s]+);", rects):
                    shapes[layer].append([round(float(v) * units) for v in rect.split()])
            vias[name] = shapes
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                cells[name] = (round(float(size.group(1)) * units), round(float(size.group(2)) * units))
    return layers, widths, vias, cells, classes


def read_resistance(path, widths, metals, cuts):
    """Ohms per square of each metal and ohms per cut of each via layer."""
    text = read_text(path, "RC file")
    per_micron = {layer: float(value) * 1e3 for layer, value in
                  re.findall(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)", text)}
    per_cut = {layer: float(value) * 1e3 for layer, value in
               re.findall(r"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", text)}
    sheet = {layer: per_micron[layer] * widths[layer] for layer in metals if layer in per_micron}

    # The kit's RC file stops at M7 and V8. M8 and M9 take M7's sheet
    # resistance, as sign-off's own solver does.
    for layer in metals:
        if layer not in sheet and layer in ("M8", "M9"):
            sheet[layer] = sheet.get("M7")
    if not sheet or not per_cut:
        fail(f"no layer resistance in {path}")
    return {layer: ohms for layer, ohms in sheet.items() if ohms}, per_cut


# ============================================================================
# Layout
# ============================================================================
def parse_def_vias(lines):
    vias = {}
    for line in lines:
        found = re.match(r"\s*- (\S+) (.*);\s*$", line)
        if not found:
            fail(f"unparsed via in the DEF: {line.strip()}")
        name, body = found.groups()
        if "+ VIARULE" in body:
            size = re.search(r"\+ CUTSIZE (\d+) (\d+)", body)
            spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", body)
            names = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", body)
            if not (size and spacing and names and rowcol):
                fail(f"unparsed via rule in the DEF: {name}")
            width, height = map(int, size.groups())
            step_x, step_y = map(int, spacing.groups())
            rows, cols = map(int, rowcol.groups())
            left = -(cols * width + (cols - 1) * step_x) // 2
            bottom = -(rows * height + (rows - 1) * step_y) // 2
            shapes = {names.group(1): [], names.group(3): [],
                      names.group(2): [[left + col * (width + step_x), bottom + row * (height + step_y),
                                        left + col * (width + step_x) + width, bottom + row * (height + step_y) + height]
                                       for row in range(rows) for col in range(cols)]}
        else:
            shapes = collections.defaultdict(list)
            for layer, x0, y0, x1, y1 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
                shapes[layer].append([int(x0), int(y0), int(x1), int(y1)])
            if not shapes:
                fail(f"unparsed via in the DEF: {name}")
        vias[name] = shapes
    return vias


def read_def(path):
    units = None
    components = []
    def_vias = []
    special = {net: {"stripes": [], "vias": []} for net in NETS}
    skipped = collections.Counter()
    section, net = None, None
    point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
    try:
        file = open(path)
    except OSError as error:
        fail(f"DEF unreadable: {error}")
    with file:
        for line in file:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith(("VIAS ", "COMPONENTS ", "SPECIALNETS ")):
                    section = line.split()[0]
                elif line.startswith("NETS "):
                    break
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "VIAS":
                def_vias.append(line)
            elif section == "COMPONENTS":
                found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found:
                    name, master, x, y, orient = found.groups()
                    components.append((name.replace("\\", ""), master, int(x), int(y), orient))
                elif line.strip().startswith("-"):
                    fail(f"unplaced component in the DEF: {line.strip()}")
            elif section == "SPECIALNETS":
                found = re.match(r"\s*- (\S+)", line)
                if found:
                    net = found.group(1)
                    continue
                if net not in special:
                    continue
                found = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) (.*)", line)
                if not found:
                    if re.search(r"\(|ROUTED|NEW", line):
                        fail(f"unparsed line of {net} in the DEF: {line.strip()}")
                    continue
                layer, width, rest = found.group(1), int(found.group(2)), found.group(3).rstrip(" ;\n")
                shape = re.search(r"\+ SHAPE (\S+)", rest)
                shape = shape.group(1) if shape else "NONE"
                points = point.findall(rest)
                if shape == "DRCFILL":
                    skipped[layer] += 1
                    continue
                if width == 0 and len(points) == 1:
                    name = rest.split()[-1]
                    special[net]["vias"].append((name, int(points[0][0]), int(points[0][1])))
                elif width > 0 and len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    special[net]["stripes"].append((layer, width, int(x0), int(y0), int(x1), int(y1)))
                else:
                    fail(f"unparsed line of {net} in the DEF: {line.strip()}")
    if units is None or not components:
        fail(f"no units or components in {path}")
    for net in NETS:
        if not special[net]["stripes"] or not special[net]["vias"]:
            fail(f"no special wiring of {net} in {path}")
    return units, components, def_vias, special, skipped


# ============================================================================
# Network
# ============================================================================
class Network:
    def __init__(self, metals):
        self.level = {layer: index for index, layer in enumerate(metals)}
        self.index = {}
        self.first, self.second, self.conductance = [], [], []
        self.chains = []
        self.merges = []

    def node(self, layer, x, y):
        key = (self.level[layer], x, y)
        found = self.index.get(key)
        if found is None:
            found = self.index[key] = len(self.index)
        return found

    def resistor(self, a, b, siemens):
        self.first.append(a)
        self.second.append(b)
        self.conductance.append(siemens)


def via_layers(shapes, metals, cuts, classes):
    metal = sorted((layer for layer in shapes if layer in metals), key=metals.index)
    cut = [layer for layer in shapes if layer in cuts]
    if len(metal) != 2 or len(cut) != 1:
        return None
    rects = shapes[cut[0]]

    # A bar cut counts as the number of cuts that its class in the LEF gives
    count = 0
    for x0, y0, x1, y1 in rects:
        size = tuple(sorted((x1 - x0, y1 - y0)))
        if cut[0] not in classes:
            count += 1
        elif size in classes[cut[0]]:
            count += classes[cut[0]][size]
        else:
            return None
    x0 = min(r[0] for r in rects)
    y0 = min(r[1] for r in rects)
    x1 = max(r[2] for r in rects)
    y1 = max(r[3] for r in rects)
    return metal[0], metal[1], cut[0], count, (x0, y0, x1, y1)


def build(net, wiring, via_info, metals, sheet, per_cut, units, cells, heights, slices, slice_pins, slice_amps,
          sources):
    network = Network(metals)

    # Lumped vias, and the M1-M2 rows along the followpins kept aside
    rows = []
    landings = []
    for name, x, y in wiring["vias"]:
        low, high, cut, count, (x0, y0, x1, y1) = via_info[name]
        long_side, short_side = max(x1 - x0, y1 - y0), min(x1 - x0, y1 - y0)
        if long_side > units and short_side < units // 10:
            along = 0 if x1 - x0 > y1 - y0 else 1
            rows.append((low, high, cut, count, x + x0, y + y0, x + x1, y + y1, along))
            continue
        if cut not in per_cut:
            fail(f"{net}: no resistance for {cut}")
        a, b = network.node(low, x, y), network.node(high, x, y)
        network.resistor(a, b, count / per_cut[cut])
        if low == "M6" and high == "M7":
            landings.append((a, x, y))

    # Slice pins join the landings as the M6 straps that they are
    stripes = list(dict.fromkeys(wiring["stripes"]))
    for x, y in slices.values():
        for x0, y0, x1, y1 in slice_pins:
            stripes.append(("M6", y1 - y0, x + x0, y + (y0 + y1) // 2, x + x1, y + (y0 + y1) // 2))
    for layer, width, x0, y0, x1, y1 in stripes:
        if layer not in sheet:
            fail(f"{net}: stripe on {layer}, which has no resistance")
        network.node(layer, x0, y0)
        network.node(layer, x1, y1)

    # Top cells at their own followpin
    rails = collections.defaultdict(list)
    for layer, width, x0, y0, x1, y1 in stripes:
        if layer == metals[0] and y0 == y1:
            rails[y0].append((min(x0, x1), max(x0, x1)))
    load = collections.defaultdict(float)
    cell_at = {}
    unplaced = []
    for name, (master, x, y, amps) in cells.items():
        width, height = heights[master]
        centre = x + width // 2
        found = [rail for rail in (y, y + height) if any(x0 <= centre <= x1 for x0, x1 in rails.get(rail, ()))]
        if len(found) != 1:
            unplaced.append(name)
            continue
        node = network.node(metals[0], centre, found[0])
        load[node] += amps
        cell_at.setdefault(node, name)
    if unplaced:
        fail(f"{net}: {len(unplaced)} cells with power on no single {metals[0]} rail of the net, {unplaced[0]} first")

    # Slices over their landings
    for name, (x, y) in slices.items():
        width, height = heights[SLICE_MASTER]
        own = [node for node, lx, ly in landings if x <= lx <= x + width and y <= ly <= y + height]
        if not own:
            fail(f"{net}: no M6-M7 landing on {name}")
        for node in own:
            load[node] += slice_amps / len(own)

    # Feed points
    fixed = [network.node(layer, round(px * units), round(py * units)) for layer, px, py in sources]
    if not fixed:
        fail(f"{net}: no feed points")

    # Via rows spread along their rail over the nodes of both layers
    by_rail = collections.defaultdict(list)
    for (level, x, y) in list(network.index):
        by_rail[(level, y)].append(x)
        by_rail[(level, -x - 1)].append(y)
    for low, high, cut, count, x0, y0, x1, y1, along in rows:
        if along == 0:
            start, end, fixed_at = x0, x1, (y0 + y1) // 2
            key_low, key_high = (network.level[low], fixed_at), (network.level[high], fixed_at)
        else:
            start, end, fixed_at = y0, y1, (x0 + x1) // 2
            key_low, key_high = (network.level[low], -fixed_at - 1), (network.level[high], -fixed_at - 1)
        points = sorted({p for p in by_rail[key_low] + by_rail[key_high] if start <= p <= end} | {start, end})
        bounds = [start] + [(a + b) / 2 for a, b in zip(points, points[1:])] + [end]
        density = count / (end - start)
        for p, lo, hi in zip(points, bounds, bounds[1:]):
            coordinates = (p, fixed_at) if along == 0 else (fixed_at, p)
            a, b = network.node(low, *coordinates), network.node(high, *coordinates)
            if hi > lo:
                network.resistor(a, b, density * (hi - lo) / per_cut[cut])

    # Stripes chained through every node on them
    count = len(network.index)
    keys = np.array(list(network.index), dtype=np.int64)
    levels, xs, ys = keys[:, 0], keys[:, 1], keys[:, 2]
    by_layer = collections.defaultdict(list)
    for layer, width, x0, y0, x1, y1 in stripes:
        by_layer[layer].append((width, x0, y0, x1, y1))
    for layer, pieces in by_layer.items():
        on_layer = np.nonzero(levels == network.level[layer])[0]
        for along in (0, 1):
            across = ys if along == 0 else xs
            position = xs if along == 0 else ys
            order = on_layer[np.lexsort((position[on_layer], across[on_layer]))]
            across_sorted = across[order]
            for width, x0, y0, x1, y1 in pieces:
                horizontal = y0 == y1 and x0 != x1
                if (along == 0) != horizontal:
                    continue
                centre = y0 if along == 0 else x0
                low, high = sorted((x0, x1) if along == 0 else (y0, y1))
                band = order[np.searchsorted(across_sorted, centre - width // 2, "left"):
                             np.searchsorted(across_sorted, centre + width // 2, "right")]
                band = band[(position[band] >= low) & (position[band] <= high)]
                band = band[np.argsort(position[band], kind="stable")]
                steps = np.diff(position[band])
                same = steps == 0
                network.merges += zip(band[:-1][same].tolist(), band[1:][same].tolist())
                network.chains.append((band[:-1][~same], band[1:][~same], width / (sheet[layer] * steps[~same])))
    squares = [(layer, width, x0, y0, x1, y1) for layer, width, x0, y0, x1, y1 in stripes if x0 == x1 and y0 == y1]
    if squares:
        fail(f"{net}: {len(squares)} stripes of no length")
    return network, count, keys, dict(load), fixed, cell_at


def roots(count, pairs):
    parent = list(range(count))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in pairs:
        ra, rb = root(a), root(b)
        if ra != rb:
            parent[max(ra, rb)] = min(ra, rb)
    return np.array([root(node) for node in range(count)], dtype=np.int64)


# ============================================================================
# Solver
# ============================================================================
def solve(net, count, first, second, conductance, load, fixed, tolerance, limit):
    diagonal = np.bincount(first, conductance, count) + np.bincount(second, conductance, count)
    free = np.ones(count, dtype=bool)
    free[fixed] = False
    if np.any(diagonal[free] == 0):
        fail(f"{net}: {int(np.sum(diagonal[free] == 0))} nodes joined to nothing")

    # Edges to a feed point are kept only on the free side, so the matrix
    # stays symmetric and the feed points stay at zero drop.
    def apply(vector):
        flow = conductance * (vector[first] - vector[second])
        result = np.bincount(first, flow, count) - np.bincount(second, flow, count)
        result[~free] = 0.0
        return result

    inverse = np.where(free, 1.0 / np.where(diagonal > 0, diagonal, 1.0), 0.0)
    drop = np.zeros(count)
    residual = np.where(free, load, 0.0)
    norm = np.linalg.norm(residual)
    step = inverse * residual
    rho = residual @ step
    for iteration in range(1, limit + 1):
        product = apply(step)
        alpha = rho / (step @ product)
        drop += alpha * step
        residual -= alpha * product
        if np.linalg.norm(residual) <= tolerance * norm:
            break
        preconditioned = inverse * residual
        rho_next = residual @ preconditioned
        step = preconditioned + (rho_next / rho) * step
        rho = rho_next
    else:
        fail(f"{net}: the solver did not converge in {limit} iterations "
             f"(residual {np.linalg.norm(residual) / norm:.2e} of the load, {tolerance:.0e} asked)")

    # The true residual, not the recurrence, decides convergence
    true = np.linalg.norm(np.where(free, load, 0.0) - apply(drop)) / norm
    if true > 10 * tolerance:
        fail(f"{net}: the solution misses the load by {true:.2e} of it")
    return drop, iteration, true


# ============================================================================
# Maps
# ============================================================================
def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return len(data).to_bytes(4, "big") + body + zlib.crc32(body).to_bytes(4, "big")

    header = width.to_bytes(4, "big") + height.to_bytes(4, "big") + bytes([8, 2, 0, 0, 0])
    pathlib.Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                                   chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colours(values):
    stops = np.array([0.0, 0.15, 0.35, 0.5, 0.65, 0.8, 1.0])
    palette = np.array([[35, 23, 110], [30, 90, 220], [30, 190, 220], [80, 210, 100],
                        [235, 220, 40], [245, 130, 20], [190, 20, 20]], dtype=float)
    values = np.clip(values, 0.0, 1.0)
    return np.stack([np.interp(values, stops, palette[:, channel]) for channel in range(3)], axis=-1)


def draw(path, title, die, keys_um, drop_mv, slices_um, sources_um, scale_mv, worst_mv):
    tile = 2.0
    width, height = int(np.ceil(die[0] / tile)), int(np.ceil(die[1] / tile))
    column = np.clip((keys_um[:, 0] / tile).astype(int), 0, width - 1)
    row = np.clip(height - 1 - (keys_um[:, 1] / tile).astype(int), 0, height - 1)
    worst = np.full(height * width, -1.0)
    np.maximum.at(worst, row * width + column, drop_mv)
    worst = worst.reshape(height, width)

    # Tiles between straps and cells take the worst of their neighbours
    padded = np.pad(worst, 2, constant_values=-1.0)
    around = np.max([padded[2 + dy:2 + dy + height, 2 + dx:2 + dx + width]
                     for dy in range(-2, 3) for dx in range(-2, 3)], axis=0)
    worst = np.where(worst >= 0, worst, around)
    picture = np.where((worst >= 0)[..., None], colours(worst / scale_mv), 50.0)
    for x0, y0, x1, y1 in slices_um:
        c0, c1 = int(x0 / tile), min(int(x1 / tile), width - 1)
        r0, r1 = height - 1 - min(int(y1 / tile), height - 1), height - 1 - int(y0 / tile)
        picture[r0, c0:c1 + 1] = picture[r1, c0:c1 + 1] = 160.0
        picture[r0:r1 + 1, c0] = picture[r0:r1 + 1, c1] = 160.0
    for x, y in sources_um:
        c, r = int(x / tile), height - 1 - int(y / tile)
        picture[max(r - 1, 0):r + 2, c] = 255.0
    picture = np.repeat(np.repeat(picture, 2, axis=0), 2, axis=1)

    bar_height = picture.shape[0] - 160
    bar = colours(np.linspace(1.0, 0.0, bar_height))[:, None, :].repeat(24, axis=1)
    legend = np.zeros((picture.shape[0], 220, 3))
    legend[80:80 + bar_height, 20:44] = bar
    raster = path.with_suffix(".raster.png")
    write_png(raster, np.concatenate([picture, legend], axis=1))

    bar_x = picture.shape[1] + 52
    labels = []
    for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
        labels += ["-annotate", f"+{bar_x}+{80 + round((1 - fraction) * bar_height) + 6}",
                   f"{fraction * scale_mv:.1f} mV"]
    labels += ["-annotate", f"+{picture.shape[1] + 12}+24", title,
               "-annotate", f"+{picture.shape[1] + 12}+48", f"worst {worst_mv:.2f} mV",
               "-annotate", f"+{picture.shape[1] + 12}+{picture.shape[0] - 40}", "white: feed points",
               "-annotate", f"+{picture.shape[1] + 12}+{picture.shape[0] - 16}", "grey boxes: slices"]
    # Without the date chunks a repeated run writes the same file
    result = subprocess.run(["convert", str(raster), "-font", "DejaVu-Sans", "-pointsize", "15",
                             "-fill", "white", *labels, "-strip", "-define", "png:exclude-chunk=date,time",
                             str(path)], capture_output=True, text=True)
    raster.unlink()
    if result.returncode != 0:
        fail(f"picture {path.name} not drawn: {result.stderr.strip()}")


# ============================================================================
# Inputs
# ============================================================================
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
parser.add_argument("--rc", required=True, help="the kit's layer RC file")
parser.add_argument("--config", required=True, help="the top's sign-off configuration, for its feed points")
parser.add_argument("--limits", required=True, help="the top's locked limits, for ir_drop_pct")
parser.add_argument("--top-power", required=True, help="instances.tsv of the top's sign-off power check")
parser.add_argument("--top-report", required=True, help="report.json of that sign-off run, for the layout it read")
parser.add_argument("--slice-report", required=True, help="report.json of the slice's sign-off run")
parser.add_argument("--slice-lef", required=True, help="the slice's abstract")
parser.add_argument("--supply", type=float, default=0.63)
parser.add_argument("--scale", type=float, default=1.25, help="multiple of peak power for the port check")
parser.add_argument("--port-limit", type=float, default=3.0, help="limit of slice and top together at --scale, in percent")
parser.add_argument("--tolerance", type=float, default=1e-10)
parser.add_argument("--iterations", type=int, default=100000)
parser.add_argument("--maps", help="folder for the drop maps")
parser.add_argument("--nets", nargs="+", choices=NETS, default=list(NETS))
args = parser.parse_args()
started = time.time()

config = tomllib.loads(read_text(args.config, "configuration"))
limit = tomllib.loads(read_text(args.limits, "limits")).get("limits", {}).get("ir_drop_pct")
if not isinstance(limit, (int, float)):
    fail(f"no [limits] ir_drop_pct in {args.limits}")
sources = config.get("power", {}).get("sources", {})
if any(not sources.get(net) for net in NETS):
    fail(f"no power.sources for both nets in {args.config}")

# Slice power and its own drop per rail
report = json.loads(read_text(args.slice_report, "slice report"))
slice_mw = report.get("figures", {}).get("power_mw")
if not slice_mw:
    fail("no power_mw in the slice's report")
slice_drop = {}
for item in report.get("checks", {}).get("ir", {}).get("items", []):
    found = re.match(r"drop/(\S+)", item.get("name", ""))
    value = re.match(r"\s*([\d.]+) %", item.get("text", ""))
    if found and value:
        slice_drop[found.group(1)] = float(value.group(1))
if any(net not in slice_drop for net in NETS):
    fail("no drop per rail in the slice's ir check")

# Top cells' power, from a sign-off run of this very layout and slice abstract
top_inputs = json.loads(read_text(args.top_report, "top report")).get("inputs", {})
for path, ending in ((args.def_file, "mcp_top/final.def"), (args.slice_lef, "mcp_slice.lef")):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        fail(f"{path} unreadable: {error}")
    signed = [value for key, value in top_inputs.items() if key.endswith(ending)]
    if signed != [digest.hexdigest()]:
        fail(f"{path} ({digest.hexdigest()[:16]}) is not what the top's sign-off run read "
             f"({', '.join(value[:16] for value in signed) or 'nothing'})")
cell_watts = {}
try:
    with open(args.top_power) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            try:
                cell_watts[row["instance"].replace("\\", "")] = float(row["total_w"])
            except (KeyError, TypeError, ValueError):
                fail(f"unparsed row of {args.top_power}: {row}")
except OSError as error:
    fail(f"top power unreadable: {error}")
if not cell_watts:
    fail("no instance power in the top's report")

units, placed, def_via_lines, special, skipped = read_def(args.def_file)
layers, widths, lef_vias, masters, classes = read_lefs(args.lef, units)
metals = [name for name, kind in layers if kind == "ROUTING"]
cuts = [name for name, kind in layers if kind == "CUT"]
if not metals or not cuts:
    fail("no routing or cut layers in the LEFs")
sheet, per_cut = read_resistance(args.rc, widths, metals, cuts)
via_defs = dict(lef_vias)
via_defs.update(parse_def_vias(def_via_lines))
via_info = {}
for name in sorted({name for net in NETS for name, x, y in special[net]["vias"]}):
    via_info[name] = via_layers(via_defs.get(name, {}), metals, cuts, classes)
    if not via_info[name]:
        fail(f"via {name} is undefined, has no single cut layer between two metals, or has a cut of no class")
    low, high, cut, count, _ = via_info[name]
    print(f"via {name}: {low}-{high}, {count} cuts of {cut}, {per_cut.get(cut, 0) / count:.3f} ohm")

# Slice outline and M6 supply pins, from its abstract
lef = read_text(args.slice_lef, "slice LEF")
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef)
if not size:
    fail("no SIZE in the slice's LEF")
masters[SLICE_MASTER] = tuple(round(float(v) * units) for v in size.groups())
pins = {}
for net in NETS:
    block = re.search(rf"PIN {net}\b(.*?)END {net}", lef, re.S)
    rects = re.findall(r"LAYER M6 ;((?:\s*RECT[^;]*;)+)", block.group(1)) if block else []
    pins[net] = [tuple(round(float(v) * units) for v in rect.split())
                 for group in rects for rect in re.findall(r"RECT\s+([-\d.\s]+);", group)]
    if not pins[net]:
        fail(f"no M6 {net} pin in the slice's LEF")

slices, cells = {}, {}
for name, master, x, y, orient in placed:
    if master == SLICE_MASTER:
        slices[name] = (x, y)
    elif cell_watts.get(name, 0.0) > 0.0:
        if master not in masters:
            fail(f"{name}: cell {master} in no LEF")
        cells[name] = (master, x, y, cell_watts[name] / args.supply)
if len(slices) != 6:
    fail(f"{len(slices)} slices in the top")
unknown = set(name for name, watts in cell_watts.items() if watts > 0) - set(cells) - set(slices)
if unknown:
    fail(f"{len(unknown)} instances of the power report not placed in the DEF, {sorted(unknown)[0]} first")
slice_amps = slice_mw * 1e-3 / args.supply
top_mw = 1e3 * sum(cell_watts[name] for name in cells)

print("resistance: " + " ".join(f"{layer} {ohms:.3f}" for layer, ohms in sheet.items()) + " ohm/sq; "
      + " ".join(f"{layer} {ohms:.1f}" for layer, ohms in per_cut.items()) + " ohm/cut")
print(f"load: {len(cells)} top cells {top_mw:.1f} mW, 6 slices x {slice_mw:.1f} mW, at {args.supply} V; "
      f"{sum(skipped.values())} fill shapes left out")
print(f"limits: top {limit}% at peak; slice and top {args.port_limit}% at {args.scale} x peak")
print(f"inputs read in {time.time() - started:.1f} s", flush=True)

# ============================================================================
# Solve each rail
# ============================================================================
with open(args.def_file) as file:
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", file.read(4096))
if not die:
    fail(f"no DIEAREA from the origin in {args.def_file}")
die_um = (int(die.group(1)) / units, int(die.group(2)) / units)
failures = []
for net in args.nets:
    begun = time.time()
    points = sources[net]
    if any(len(point) != 3 for point in points):
        fail(f"{net}: a feed point is not [layer, x, y]")
    network, count, keys, load, fixed, cell_at = build(
        net, special[net], via_info, metals, sheet, per_cut, units, cells, masters, slices, pins[net], slice_amps,
        points)
    alias = roots(count, network.merges)
    first = alias[np.concatenate([np.array(network.first, dtype=np.int64)] + [c[0] for c in network.chains])]
    second = alias[np.concatenate([np.array(network.second, dtype=np.int64)] + [c[1] for c in network.chains])]
    conductance = np.concatenate([np.array(network.conductance)] + [c[2] for c in network.chains])
    cell_at = {int(alias[node]): name for node, name in reversed(list(cell_at.items()))}
    kept = first != second
    first, second, conductance = first[kept], second[kept], conductance[kept]
    current = np.zeros(count)
    np.add.at(current, alias[list(load)], list(load.values()))
    fixed = np.unique(alias[fixed])
    joined = np.zeros(count, dtype=bool)
    joined[first] = joined[second] = True
    if not np.all(joined[fixed]):
        level, x, y = keys[fixed[~joined[fixed]][0]]
        fail(f"{net}: {int(np.sum(~joined[fixed]))} feed points on no strap of the net, "
             f"{metals[level]} ({x / units}, {y / units}) first")

    # Pieces with no feed point: loaded ones fail, bare ones are left out
    label = roots(count, zip(first.tolist(), second.tolist()))
    fed = np.zeros(count, dtype=bool)
    fed[np.unique(label[fixed])] = True
    live = fed[label] & (alias == np.arange(count))
    stranded = np.sum(current[~fed[label]])
    if stranded > 0:
        fail(f"{net}: {1e3 * stranded:.3f} mA drawn from grid pieces with no feed point")
    renumber = np.full(count, -1)
    renumber[live] = np.arange(np.count_nonzero(live))
    first, second = renumber[first], renumber[second]
    inside = (first >= 0) & (second >= 0)
    first, second, conductance = first[inside], second[inside], conductance[inside]
    size = int(np.count_nonzero(live))
    built = time.time() - begun

    drop, iterations, residual = solve(net, size, first, second, conductance, current[live],
                                       renumber[fixed], args.tolerance, args.iterations)
    worst = int(np.argmax(drop))
    original = int(np.nonzero(live)[0][worst])
    level, x, y = keys[original]
    where = f"{metals[level]} ({x / units:.3f}, {y / units:.3f})"
    near = cell_at.get(original)
    if near is None:
        inside = [name for name, (sx, sy) in slices.items()
                  if sx <= x <= sx + masters[SLICE_MASTER][0] and sy <= y <= sy + masters[SLICE_MASTER][1]]
        near = f"landing of {inside[0]}" if inside else "no load"
    percent = 100 * drop[worst] / args.supply
    port = args.scale * (percent + slice_drop[net])
    verdict = "pass" if percent <= limit and port <= args.port_limit else "FAIL"
    if verdict == "FAIL":
        failures.append(net)
    print(f"{net}: {size} nodes, {len(conductance)} resistors, {len(fixed)} feed points, "
          f"{1e3 * np.sum(current):.1f} mA; built in {built:.1f} s, solved in "
          f"{iterations} iterations and {time.time() - begun - built:.1f} s, residual {residual:.1e}")
    print(f"{verdict} {net}: {percent:.3f}% ({1e3 * drop[worst]:.2f} mV) at peak, limit {limit}%; "
          f"{args.scale * percent:.3f}% at {args.scale} x peak; at {where}, {near}; "
          f"with the slice's {slice_drop[net]:.3f}% the port reads {port:.2f}% at {args.scale} x peak, "
          f"limit {args.port_limit}%", flush=True)

    by_layer = np.zeros(len(metals))
    np.maximum.at(by_layer, keys[live][:, 0], drop)
    print(f"{net} worst by layer at peak: " +
          ", ".join(f"{metals[level]} {1e3 * value:.2f}" for level, value in enumerate(by_layer) if value > 0) + " mV")

    # Maps at peak and at the port check's scale
    if args.maps:
        folder = pathlib.Path(args.maps)
        folder.mkdir(parents=True, exist_ok=True)
        keys_um = keys[live][:, 1:] / units
        outlines = [(sx / units, sy / units, (sx + masters[SLICE_MASTER][0]) / units,
                     (sy + masters[SLICE_MASTER][1]) / units) for sx, sy in slices.values()]
        feeds = [(px, py) for layer, px, py in points]
        for scale in (1.0, args.scale):
            name = f"mcp_top_grid_{net}_x{scale:.2f}.png"
            draw(folder / name, f"mcp_top {net} {scale:.2f} x peak", die_um, keys_um, 1e3 * scale * drop,
                 outlines, feeds, 10 * args.supply * limit * args.scale, 1e3 * scale * drop[worst])
            print(f"map {folder / name}")
    del network, keys, drop

print(f"run time {time.time() - started:.0f} s")
if failures:
    print(f"FAIL top grid drop over its limit on {' and '.join(failures)}")
    sys.exit(1)
print(f"PASS top grid drop within its limits on {' and '.join(args.nets)}")
