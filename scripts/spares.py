#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spares.py  Spare-cluster sites, and the check of laid-out spares
# ----------------------------------------------------------------------------
import argparse
import fnmatch
import math
import re
import sys

REGISTER = re.compile(r"^(SDF|DFF)")
TIE = re.compile(r"^TIE(LO|HI)")


def fail(message):
    print(f"spares: {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# ============================================================================
# Plan, sites, LEF and DEF
# ============================================================================
def read_plan(path):
    plan = {"kit": [], "extra": {}, "functions": [], "radius": None, "reach": None}
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        kind = words[0]
        if kind == "kit" and len(words) == 3:
            plan["kit"].append((words[1], int(words[2])))
        elif kind == "extra" and len(words) == 4:
            plan["extra"].setdefault(words[1], []).append((words[2], int(words[3])))
        elif kind == "function" and len(words) >= 5:
            plan["functions"].append({"name": words[1], "count": int(words[2]), "clock": words[3],
                                      "patterns": words[4:]})
        elif kind in ("radius", "reach") and len(words) == 2:
            plan[kind] = float(words[1])
        else:
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if not plan["kit"] or not plan["functions"] or plan["radius"] is None or plan["reach"] is None:
        fail(f"{path}: needs kit, function, radius and reach lines")
    return plan


def clusters_of(plan):
    return [(f"{function['name']}{index}", function) for function in plan["functions"]
            for index in range(function["count"])]


def cluster_cells(plan, cluster):
    """Instance names and masters of one cluster, in the order that the flow creates them."""
    cells = []
    for master, count in plan["kit"] + plan["extra"].get(cluster, []):
        for _ in range(count):
            cells.append((f"spare_{cluster}_{len(cells):02d}", master))
    return cells


def read_sites(path):
    sites = {}
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 3:
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
        sites[words[0]] = (float(words[1]), float(words[2]))
    return sites


def read_lef(paths):
    """Pin directions and sizes of every macro."""
    masters = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {"pins": {}, "class": None, "size": (0.0, 0.0)}
            elif master and words[0] == "CLASS" and pin is None:
                masters[master]["class"] = words[1]
            elif master and words[0] == "SIZE":
                masters[master]["size"] = (float(words[1]), float(words[3]))
            elif master and words[0] == "PIN":
                pin = words[1]
                masters[master]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif master and pin and words[0] == "DIRECTION":
                masters[master]["pins"][pin]["direction"] = words[1]
            elif master and pin and words[0] == "USE":
                masters[master]["pins"][pin]["use"] = words[1].rstrip(";")
            elif master and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return masters


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    def section(name):
        found = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.S | re.M)
        if not found:
            fail(f"{path}: no {name} section")
        items = [item.strip() for item in found.group(2).split(";") if item.strip()]
        if len(items) != int(found.group(1)):
            fail(f"{path}: {len(items)} items read in {name} of {found.group(1)}")
        return items

    components = {}
    for item in section("COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", item)
        if len(words) < 3 or words[0] != "-":
            fail(f"{path}: unparsed component: {' '.join(words[:4])}")
        components[unescape(words[1])] = (words[2], int(place.group(2)) / units if place else None,
                                          int(place.group(3)) / units if place else None)
    nets = {}
    for item in section("NETS"):
        words = item.split()
        if len(words) < 2 or words[0] != "-":
            fail(f"{path}: unparsed net: {' '.join(words[:4])}")
        # Connections come before the first property; routing points follow.
        connections = re.split(r"\s\+ ", item, maxsplit=1)[0]
        nets[unescape(words[1])] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", connections)]
    rows = [(int(x) / units, int(y) / units, int(count) * int(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0",
                                                  text, re.M)]
    if not rows:
        fail(f"{path}: no rows")
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows))
    return components, nets, core


def served_registers(components, function):
    return [(name, x, y) for name, (master, x, y) in components.items()
            if x is not None and REGISTER.match(master)
            and any(fnmatch.fnmatchcase(name, pattern) for pattern in function["patterns"])]


# ============================================================================
# Sites: k-means centres of the served registers, moved off the macros
# ============================================================================
def kmeans(points, count):
    # Start from equal shares along the longer axis, so that the result
    # repeats exactly.
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(points, key=lambda p: (p[axis], p[1 - axis]))
    centres = []
    for index in range(count):
        share = ordered[index * len(ordered) // count:(index + 1) * len(ordered) // count]
        centres.append((sum(p[0] for p in share) / len(share), sum(p[1] for p in share) / len(share)))
    for _ in range(100):
        groups = [[] for _ in centres]
        for point in points:
            nearest = min(range(count), key=lambda i: math.dist(point, centres[i]))
            groups[nearest].append(point)
        moved = [(sum(p[0] for p in g) / len(g), sum(p[1] for p in g) / len(g)) if g else c
                 for g, c in zip(groups, centres)]
        if moved == centres:
            break
        centres = moved
    return centres


class Occupancy:
    """Occupied share of each row, in bins of ten sites, with an integral for window sums."""

    def __init__(self, components, masters, core, blocks):
        self.core = core
        self.step_x, self.step_y = 0.54, 0.27
        self.columns = int((core[2] - core[0]) / self.step_x) + 1
        self.rows = int((core[3] - core[1]) / self.step_y) + 1
        used = [[0.0] * self.columns for _ in range(self.rows)]
        hard = [[0.0] * self.columns for _ in range(self.rows)]
        for master, x, y in components.values():
            if x is None or master not in masters:
                continue
            width, height = masters[master]["size"]
            block = masters[master]["class"] == "BLOCK"
            if block:
                width, height = width + 2 * blocks, height + 2 * blocks
                x, y = x - blocks, y - blocks
            first_row = max(0, int((y - core[1]) / self.step_y + 0.01))
            last_row = min(self.rows - 1, int((y + height - core[1]) / self.step_y - 0.01))
            for row in range(first_row, last_row + 1):
                left, right = x - core[0], x + width - core[0]
                for column in range(max(0, int(left / self.step_x)), min(self.columns, int(right / self.step_x) + 1)):
                    low, high = column * self.step_x, (column + 1) * self.step_x
                    share = max(0.0, min(right, high) - max(left, low)) / self.step_x
                    used[row][column] += share
                    if block:
                        hard[row][column] += share
        self.integral = self.integrate(used)
        self.hard = self.integrate(hard)

    def integrate(self, grid):
        sums = [[0.0] * (self.columns + 1) for _ in range(self.rows + 1)]
        for row in range(self.rows):
            running = 0.0
            for column in range(self.columns):
                running += min(1.0, grid[row][column])
                sums[row + 1][column + 1] = sums[row][column + 1] + running
        return sums

    def free(self, x, y, half_columns, rows_below, rows_above):
        """Free area in um2 of a window around a point, or None where it leaves the core or meets a macro."""
        column = int((x - self.core[0]) / self.step_x)
        row = int((y - self.core[1]) / self.step_y)
        c0, c1 = column - half_columns, column + half_columns
        r0, r1 = row - rows_below, row + rows_above
        if c0 < 0 or r0 < 0 or c1 >= self.columns or r1 >= self.rows:
            return None

        def total(sums):
            return sums[r1 + 1][c1 + 1] - sums[r0][c1 + 1] - sums[r1 + 1][c0] + sums[r0][c0]

        if total(self.hard) > 0.0:
            return None
        return ((c1 - c0 + 1) * (r1 - r0 + 1) - total(self.integral)) * self.step_x * self.step_y


def free_site(centre, occupancy, needed, search):
    # The nearest point whose window of ten rows by 7 um meets no macro and
    # holds twice the kit's area free, so that the placement around the
    # cluster moves little.
    best = None
    steps_x = int(search / occupancy.step_x)
    steps_y = int(search / occupancy.step_y)
    for i in range(-steps_x, steps_x + 1):
        for j in range(-steps_y, steps_y + 1):
            point = (centre[0] + i * occupancy.step_x, centre[1] + j * occupancy.step_y)
            distance = math.dist(point, centre)
            if distance > search or (best and distance >= best[0]):
                continue
            free = occupancy.free(point[0], point[1], 6, 3, 6)
            if free is not None and free >= needed:
                best = (distance, point)
    if best is None:
        fail(f"no free site within {search} um of ({centre[0]:.1f}, {centre[1]:.1f})")
    return best[1]


def make_sites(args):
    plan = read_plan(args.plan)
    masters = read_lef(args.lefs)
    components, _, core = read_def(args.def_file)
    occupancy = Occupancy(components, masters, core, args.halo)
    lines = [f"# {args.out.rsplit('/', 1)[-1]}  Spare-cluster centres, um",
             f"# Generated by scripts/spares.py sites from {args.source}; do not edit.",
             f"# {'cluster':<12} {'x':>9} {'y':>9}"]
    for function in plan["functions"]:
        points = [(x, y) for _, x, y in served_registers(components, function)]
        if len(points) < function["count"]:
            fail(f"function {function['name']}: {len(points)} registers for {function['count']} clusters")
        for index, centre in enumerate(kmeans(points, function["count"])):
            cluster = f"{function['name']}{index}"
            kit_area = sum(masters[m]["size"][0] * masters[m]["size"][1] * n
                           for m, n in plan["kit"] + plan["extra"].get(cluster, []))
            x, y = free_site(centre, occupancy, 2 * kit_area, args.search)
            lines.append(f"{cluster:<14} {x:9.2f} {y:9.2f}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"spares: {len(lines) - 3} cluster sites written to {args.out}")


# ============================================================================
# Check of the laid-out spares
# ============================================================================
def check(args):
    plan = read_plan(args.plan)
    sites = read_sites(args.sites)
    masters = read_lef(args.lefs)
    components, nets, _ = read_def(args.def_file)

    net_of = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst != "PIN" and inst in components:
                info = masters.get(components[inst][0], {}).get("pins", {}).get(pin)
                if info and info["direction"] == "OUTPUT":
                    return inst, pin
        return None

    rows = []
    faults = []
    expected = set()
    clusters = clusters_of(plan)
    missing_sites = [name for name, _ in clusters if name not in sites]
    if missing_sites:
        fail(f"{args.sites}: no site for {' '.join(missing_sites)}")

    for cluster, function in clusters:
        centre = sites[cluster]
        for name, master in cluster_cells(plan, cluster):
            expected.add(name)
            if name not in components:
                faults.append(f"{name}: missing")
                rows.append((name, master, cluster, None, None, None, "missing"))
                continue
            placed, x, y = components[name]
            problems = []
            if placed != master:
                problems.append(f"resized to {placed}")
            if placed not in masters:
                problems.append(f"master {placed} not in the LEF")
                pins = {}
            else:
                pins = masters[placed]["pins"]
            distance = math.dist((x, y), centre) if x is not None else None
            if distance is None:
                problems.append("not placed")
            elif distance > plan["radius"]:
                problems.append(f"{distance:.1f} um from its cluster's centre (limit {plan['radius']:g})")
            for pin, info in pins.items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = net_of.get((name, pin))
                if info["direction"] == "OUTPUT":
                    if net is not None and TIE.match(master):
                        loads = [t for t in nets[net] if t != (name, pin)]
                        strays = [f"{i}/{p}" for i, p in loads if not i.startswith(f"spare_{cluster}_")]
                        if strays:
                            problems.append(f"tie net {net} also drives {' '.join(strays[:3])}")
                    elif net is not None:
                        problems.append(f"output {pin} on net {net}")
                    continue
                if net is None:
                    problems.append(f"input {pin} open")
                    continue
                source = driver(net)
                if pin == "CLK":
                    # Before the tree is built the clock port drives the net.
                    sinks = sum(1 for i, p in nets[net] if p == "CLK" and not i.startswith("spare_"))
                    port = any(i == "PIN" for i, _ in nets[net])
                    tied = source is not None and TIE.match(components[source[0]][0])
                    if (source is None and not port) or tied or sinks == 0:
                        problems.append(f"clock {pin} on {net}, which is no clock net")
                elif source is None or not TIE.match(components[source[0]][0]) \
                        or not source[0].startswith(f"spare_{cluster}_"):
                    problems.append(f"input {pin} on {net}, not tied by its cluster")
            if problems:
                faults.append(f"{name}: {'; '.join(problems)}")
            rows.append((name, placed, cluster, x, y, distance, "; ".join(problems) or "ok"))

    strays = sorted(n for n in components if n.startswith("spare_") and n not in expected)
    for name in strays:
        faults.append(f"{name}: not in the plan")

    # Reach: each served register to the nearest cluster of its function
    reach_rows = []
    for function in plan["functions"]:
        centres = [sites[f"{function['name']}{i}"] for i in range(function["count"])]
        registers = served_registers(components, function)
        if not registers:
            faults.append(f"function {function['name']}: no register matches {' '.join(function['patterns'])}")
            continue
        farthest = max(registers, key=lambda r: min(math.dist((r[1], r[2]), c) for c in centres))
        distance = min(math.dist((farthest[1], farthest[2]), c) for c in centres)
        reach_rows.append((function["name"], function["count"], len(registers), distance, farthest[0]))
        if distance > plan["reach"]:
            faults.append(f"function {function['name']}: {farthest[0]} is {distance:.1f} um from the nearest "
                          f"cluster (limit {plan['reach']:g})")

    with open(args.out, "w") as out:
        out.write(f"# spares of {args.def_file}\n")
        out.write(f"{'spare':<22} {'cell':<26} {'cluster':<12} {'x':>8} {'y':>8} {'from centre':>11}  state\n")
        for name, master, cluster, x, y, distance, state in rows:
            where = f"{x:8.2f} {y:8.2f} {distance:11.2f}" if distance is not None else f"{'-':>8} {'-':>8} {'-':>11}"
            out.write(f"{name:<22} {master:<26} {cluster:<12} {where}  {state}\n")
        out.write(f"\n{'function':<12} {'clusters':>8} {'registers':>9} {'reach um':>9}  farthest register\n")
        for name, count, registers, distance, farthest in reach_rows:
            out.write(f"{name:<12} {count:>8} {registers:>9} {distance:9.1f}  {farthest}\n")

    worst = max((r[5] for r in rows if r[5] is not None), default=0.0)
    reach = max((r[3] for r in reach_rows), default=0.0)
    cells = sum(1 for r in rows if r[6] != "missing")
    print(f"spares: {cells} of {len(rows)} spares in {len(clusters)} clusters, farthest {worst:.1f} um from its "
          f"centre (limit {plan['radius']:g}), served registers within {reach:.1f} um (limit {plan['reach']:g}); "
          f"listed in {args.out}")
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  ... {len(faults) - 20} more")
    print(f"spares: {'MISS' if faults else 'pass'} ({len(faults)} faults)")
    return 1 if faults else 0


# ============================================================================
# Layouts for the picture: the spares alone, and nothing
# ============================================================================
def picture_defs(args):
    # The copy without the spares keeps everything else of the layout, so
    # that the picture tool frames it as it frames the whole layout, and the
    # spares show as the difference of the two pictures.
    text = open(args.def_file).read()
    found = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS\n", text, re.S | re.M)
    if not found:
        fail(f"{args.def_file}: no COMPONENTS section")
    items = re.findall(r"^    - .*?;\n", found.group(2), re.S | re.M)
    if len(items) != int(found.group(1)):
        fail(f"{args.def_file}: {len(items)} components read of {found.group(1)}")
    kept = [item for item in items if not item.split()[1].startswith("spare_")]
    if len(kept) == len(items):
        fail(f"{args.def_file}: no spare cells")
    body = f"COMPONENTS {len(kept)} ;\n{''.join(kept)}END COMPONENTS\n"
    text = text[:found.start()] + body + text[found.end():]
    text = re.sub(r" \( spare_\S+ \S+ \)", "", text)
    with open(f"{args.out_dir}/nospares.def", "w") as out:
        out.write(text)
    print(f"spares: {len(items) - len(kept)} spares left out of a copy of {args.def_file}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    sites = commands.add_parser("sites")
    sites.add_argument("--plan", required=True)
    sites.add_argument("--def", dest="def_file", required=True)
    sites.add_argument("--source", required=True, help="what the DEF is, for the file's header")
    sites.add_argument("--lefs", nargs="+", required=True)
    sites.add_argument("--halo", type=float, default=1.0, help="keep-out around macros, um")
    sites.add_argument("--search", type=float, default=25.0, help="largest move from the k-means centre, um")
    sites.add_argument("--out", required=True)
    checked = commands.add_parser("check")
    checked.add_argument("--plan", required=True)
    checked.add_argument("--sites", required=True)
    checked.add_argument("--def", dest="def_file", required=True)
    checked.add_argument("--lefs", nargs="+", required=True)
    checked.add_argument("--out", required=True)
    drawn = commands.add_parser("picture-defs")
    drawn.add_argument("--def", dest="def_file", required=True)
    drawn.add_argument("--out-dir", required=True)
    args = parser.parse_args()
    if args.command == "picture-defs":
        picture_defs(args)
        return 0
    if args.command == "sites":
        make_sites(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
