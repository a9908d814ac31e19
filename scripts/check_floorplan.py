#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Placed design against floorplan and scan targets
# ----------------------------------------------------------------------------
import argparse
import fnmatch
import re
import subprocess
import sys
import tomllib

ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R270", "W": "R90", "FE": "MYR90", "FW": "MXR90"}
EDGES = ("west", "east", "south", "north")


def unescape(name):
    return name.replace("\\", "")


# ============================================================================
# Inputs
# ============================================================================
def read_lefs(paths):
    masters = {}
    directions = {}
    for path in paths:
        master = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {"class": None, "size": (0.0, 0.0)}
            elif words[0] == "LAYER" and len(words) > 1 and master is None:
                layer = words[1]
            elif words[0] == "DIRECTION" and layer and master is None:
                directions[layer] = words[1]
            elif master and words[0] == "CLASS":
                masters[master]["class"] = words[1]
            elif master and words[0] == "SIZE":
                masters[master]["size"] = (float(words[1]), float(words[3]))
            elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return masters, directions


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return [item.strip() for item in found.group(1).split(";") if item.strip()] if found else []

    components = {}
    for item in section("COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", item)
        if place:
            components[unescape(words[1])] = (words[2], int(place.group(2)) / units,
                                              int(place.group(3)) / units, place.group(4))
    pins = {}
    for item in section("PINS"):
        name = unescape(item.split()[1])
        layer = re.search(r"\+ LAYER (\w+)", item)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        if "+ SPECIAL" not in item:
            pins[name] = (layer.group(1) if layer else None,
                          (int(place.group(2)) / units, int(place.group(3)) / units) if place else None)
    nets = {}
    for item in section("NETS"):
        name = unescape(item.split()[1])
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", item)]
    special_layers = set(re.findall(r"(?:ROUTED|NEW|\+ SHAPE \w+) (M\d+)", "\n".join(section("SPECIALNETS"))))
    core_rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    return die, components, pins, nets, special_layers, core_rows, units


def read_config(path):
    values = {}
    for line in open(path):
        found = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)", line)
        if found:
            values[found.group(1)] = found.group(2).strip()
    return values


def read_settings(path):
    # A slice plan has a macro row and a utilization band, the top plan a
    # column of hardened slices. A script error stops the check.
    script = f"""source {{{path}}}
puts "halo $macro_halo"
if {{[info exists macro_row]}} {{
  puts "utilization [lindex $utilization 0] [lindex $utilization 1]"
  foreach unit $macro_row {{
    foreach {{master pattern}} [lrange $unit 1 end] {{ puts "macro [lindex $unit 0] $master $pattern" }}
  }}
}}
if {{[info exists slice_ys]}} {{
  puts "column $column_x $slice_width $slice_height $max_channel $east_strip $aspect"
  foreach y $slice_ys {{ puts "slice $y" }}
}}
foreach entry $pin_plan {{
  lassign $entry interface edge span patterns
  puts "pins $interface $edge [lindex $span 0] [lindex $span 1] [join $patterns {{ }}]"
}}
"""
    run = subprocess.run(["tclsh"], input=f"if {{[catch {{{script}}} message]}} {{ puts stderr $message; exit 1 }}",
                         capture_output=True, text=True)
    if run.returncode != 0:
        raise SystemExit(f"error: settings {path}: {run.stderr.strip()}")
    settings = {"macros": [], "pins": [], "slices": []}
    for line in run.stdout.splitlines():
        words = line.split()
        if words[0] == "halo":
            settings["halo"] = float(words[1])
        elif words[0] == "utilization":
            settings["utilization"] = (float(words[1]), float(words[2]))
        elif words[0] == "macro":
            pattern = words[3].replace("[", "[[]")
            settings["macros"].append((words[1], words[2], pattern))
        elif words[0] == "column":
            settings["column"] = [float(w) for w in words[1:]]
        elif words[0] == "slice":
            settings["slices"].append(float(words[1]))
        elif words[0] == "pins":
            settings["pins"].append((words[1], words[2], float(words[3]), float(words[4]), words[5:]))
    if "column" not in settings and "utilization" not in settings:
        raise SystemExit(f"error: settings {path} hold neither a macro row nor a slice column")
    return settings


def read_block_chains(specs):
    # MASTER=FILE: the chain file of a hardened block, one row a chain
    chains = {}
    for spec in specs:
        master, path = spec.split("=", 1)
        lengths = {}
        for line in open(path):
            words = line.split()
            if words and not words[0].startswith("#"):
                lengths[int(words[0])] = int(words[-3])
        if not lengths:
            raise SystemExit(f"error: no chains in {path}")
        chains[master] = lengths
    return chains


# ============================================================================
# Checks
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="*", default=[], metavar="MASTER=CHAINS",
                        help="chain file of each hardened block whose chains pass through it")
    args = parser.parse_args()

    masters, directions = read_lefs(args.lefs)
    die, components, pins, nets, special_layers, rows, units = read_def(args.def_file)
    config = read_config(args.config)
    settings = read_settings(args.settings)
    block_chains = read_block_chains(args.blocks)
    limits = tomllib.load(open(args.limits, "rb"))
    misses = []
    results = []

    def report(name, passed, figure):
        results.append((name, "pass" if passed else "MISS", figure))
        if not passed:
            misses.append(name)

    for name, (master, *_rest) in components.items():
        if master not in masters:
            print(f"error: master {master} of {name} is in no LEF")
            return 2

    def box(name):
        master, x, y, orient = components[name]
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    # Core from the rows
    heights = sorted({int(r[1]) for r in rows})
    row_height = (heights[1] - heights[0]) / units
    core = [min(int(r[0]) for r in rows) / units, heights[0] / units,
            max(int(r[0]) + int(r[2]) * int(r[4]) for r in rows) / units, heights[-1] / units + row_height]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    macros = [n for n, c in components.items() if masters[c[0]]["class"] == "BLOCK"]
    cells = [n for n in components if n not in macros]

    # Utilization: cells, taps and macros over the core. The top has no band,
    # so its figure is shown and not judged.
    used = sum((box(n)[2] - box(n)[0]) * (box(n)[3] - box(n)[1]) for n in components)
    if "utilization" in settings:
        low, high = settings["utilization"]
        report("utilization", low <= used / core_area <= high,
               f"{100 * used / core_area:.1f}% of {core_area:.0f} um2 (band {100 * low:.0f} to {100 * high:.0f}%)")
    else:
        results.append(("utilization", "info", f"{100 * used / core_area:.1f}% of {core_area:.0f} um2 (no band at this level)"))

    if "utilization" in settings:
        # Macros: plan, orientation, north edge
        wrong = []
        for orient, master, pattern in settings["macros"]:
            found = [n for n in macros if components[n][0] == master and fnmatch.fnmatchcase(n, pattern)]
            if len(found) != 1 or ORIENT[components[found[0]][3]] != orient:
                wrong.append(pattern)
        odd = [n for n in macros if ORIENT[components[n][3]] not in ("R0", "MY")]
        report("macro orientation", not wrong and not odd and len(macros) == len(settings["macros"]),
               f"{len(macros)} macros, {len(odd)} not R0 or MY, {len(wrong)} off the plan")
        # A stacked column stands two M4 pitches taller than the payload
        # macros, so the row's south edge is allowed half a micron.
        tallest = max(box(n)[3] - box(n)[1] for n in macros)
        south = [n for n in macros if box(n)[1] < core[3] - tallest - 0.5]
        report("macro row", not south, f"{len(south)} macros below the north row")
    else:
        # Slice column: slice N at its planned place, R0, on the east edge
        column_x, width, height, max_channel, east_strip, aspect = settings["column"]
        planned = settings["slices"]
        wrong = []
        for index, y in enumerate(planned):
            name = f"u_slice{index}"
            if name not in macros or abs(components[name][1] - column_x) > 0.001 \
                    or abs(components[name][2] - y) > 0.001 or ORIENT[components[name][3]] != "R0" \
                    or abs(box(name)[2] - box(name)[0] - width) > 0.001:
                wrong.append(name)
        report("slice column", not wrong and len(macros) == len(planned),
               f"{len(macros)} macros, {len(planned)} planned, {len(wrong)} off their place, size or R0")
        ys = sorted(box(n)[1] for n in macros)
        channels = [b - a - height for a, b in zip(ys, ys[1:])]
        east = die[2] - max((box(n)[2] for n in macros), default=die[0])
        report("channels", channels and 0 <= min(channels) and max(channels) <= max_channel + 0.001
               and east <= east_strip + 0.5,
               f"{min(channels, default=0):.2f} to {max(channels, default=0):.2f} um between slices "
               f"(limit {max_channel:.0f}), east strip {east:.2f} um")
        ratio = (die[3] - die[1]) / (die[2] - die[0])
        report("outline", abs(ratio / aspect - 1) <= 0.02,
               f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, 1:{ratio:.3f} (plan 1:{aspect:g}, within 2%)")

    # Keep-outs round every macro
    halo = settings["halo"] - 0.001
    inside = []
    for m in macros:
        mx0, my0, mx1, my1 = box(m)
        for c in cells:
            x0, y0, x1, y1 = box(c)
            if x0 < mx1 + halo and x1 > mx0 - halo and y0 < my1 + halo and y1 > my0 - halo:
                inside.append(c)
    report("keep-outs", not inside, f"{len(inside)} cells within {settings['halo']} um of a macro")

    # Pins by interface and edge, on layers of the right direction
    top_layer = limits["routing"]["top_layer"]
    top_level = int(top_layer[1:])
    astray = []
    planned = set()
    for interface, edge, start, end, patterns in settings["pins"]:
        for name, (layer, place) in pins.items():
            if not any(fnmatch.fnmatchcase(name, p) for p in patterns):
                continue
            planned.add(name)
            if place is None or layer is None:
                astray.append(name)
                continue
            x, y = place
            side = {abs(x - die[0]): "west", abs(x - die[2]): "east",
                    abs(y - die[1]): "south", abs(y - die[3]): "north"}[min(abs(x - die[0]), abs(x - die[2]),
                                                                          abs(y - die[1]), abs(y - die[3]))]
            along = (y - die[1]) / (die[3] - die[1]) if edge in ("west", "east") else (x - die[0]) / (die[2] - die[0])
            wanted = "HORIZONTAL" if edge in ("west", "east") else "VERTICAL"
            if side != edge or not start - 0.01 <= along <= end + 0.01 or directions.get(layer) != wanted \
                    or int(layer[1:]) > top_level:
                astray.append(name)
    unplanned = [n for n in pins if n not in planned]
    report("pin sides", not astray and not unplanned,
           f"{len(pins)} pins, {len(astray)} off their edge, span or layer, {len(unplanned)} in no interface")

    # Routing layers of the flow and the grid
    max_layer = config.get("MAX_ROUTING_LAYER", "")
    supply_top = int(limits["routing"].get("top_supply_layer", top_layer)[1:])
    grid_over = [layer for layer in special_layers if int(layer[1:]) > supply_top]
    report("routing layers", max_layer == top_layer and not grid_over,
           f"MAX_ROUTING_LAYER {max_layer or 'unset'} (limit {top_layer}), grid on {' '.join(sorted(special_layers))}")

    # Scan chains from the netlist: scan_in[j] through SI and QN to scan_out[j],
    # across port buffers and any buffer or inverter that repair put in
    net_of = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net

    # A link is a scan flip-flop (SI to QN), a lockup latch (D to Q), or a
    # hardened block's chain (scan_in[k] to scan_out[k], of its own length).
    def successors(net, out_pin):
        found, seen, todo = [], set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if (inst, pin) == ("PIN", out_pin):
                    return "end"
                master = components[inst][0] if inst in components else ""
                chain_pin = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if pin == "SI":
                    found.append((inst, "QN", 1))
                elif pin == "D" and master.startswith(("DLL", "DHL")):
                    found.append((inst, "Q", 0))
                elif chain_pin and master in block_chains:
                    index = int(chain_pin.group(1))
                    found.append((inst, f"scan_out[{index}]", block_chains[master].get(index, -1)))
                elif pin == "A" and master.startswith(("BUF", "INV", "CKINV", "HB")):
                    todo.append(net_of.get((inst, "Y")))
        return found

    block_ports = sum(len(block_chains[components[n][0]]) for n in macros if components[n][0] in block_chains)
    port_count = args.chains + block_ports
    lengths = []
    broken = []
    on_chain = set()
    for chain in range(port_count):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        step = None
        while net is not None and len(on_chain) <= len(components):
            step = successors(net, f"scan_out[{chain}]")
            if step == "end" or len(step) != 1 or step[0][2] < 0 or step[0][0] in on_chain:
                break
            inst, out_pin, count = step[0]
            if inst not in macros:
                on_chain.add(inst)
            length += count
            net = net_of.get((inst, out_pin))
        lengths.append(length)
        if step != "end" or length == 0:
            broken.append(chain)
    extra_ports = [n for n in pins if re.fullmatch(r"scan_in\[(\d+)\]", n) and int(n[8:-1]) >= port_count]
    spread = (max(lengths) - min(lengths)) / max(lengths) if lengths and max(lengths) else 1.0
    report("scan chains", not broken and not extra_ports,
           f"{port_count} chains{f' ({block_ports} through blocks)' if block_ports else ''}, {len(broken)} broken, "
           f"{len(extra_ports)} scan ports beyond them")
    report("chain lengths", not broken and spread <= 0.05,
           f"{min(lengths)} to {max(lengths)} flip-flops, spread {100 * spread:.1f}% (limit 5%)")
    # Spare flip-flops stay off the chains until a change puts them to use.
    spares = {n for n, c in components.items() if n.startswith("spare_") and c[0].startswith(("SDF", "DFF"))}
    latches = [n for n, c in components.items() if c[0].startswith(("DLL", "DHL"))]
    scan_flops = [n for n, c in components.items() if c[0].startswith("SDF") and n not in spares] + latches
    plain_flops = [n for n, c in components.items() if c[0].startswith("DFF") and n not in spares]
    excluded = config.get("SCAN_EXCLUDE", "").split()
    loose = [n for n in scan_flops if n not in on_chain]
    synchronizers = [n for n in on_chain if any(fnmatch.fnmatchcase(n, p) for p in excluded)]
    unscanned = [n for n in plain_flops if not any(fnmatch.fnmatchcase(n, p) for p in excluded)]
    spares_on_chain = [n for n in spares if n in on_chain]
    report("scan coverage", not loose and not synchronizers and not unscanned and not spares_on_chain,
           f"{len(on_chain)} on chains, {len(loose)} scan flip-flops off them, "
           f"{len(unscanned)} plain flip-flops not excluded, {len(synchronizers)} synchronizer stages on a chain, "
           f"{len(spares)} spare flip-flops ({len(spares_on_chain)} on a chain)")

    for name, verdict, figure in results:
        print(f"{name:<18} {verdict:<5} {figure}")
    print(f"{'result':<18} {'MISS' if misses else 'pass':<5} {len(misses)} of {len(results)} checks missed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
