#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_port_timing.py  Port slack of a timing model against flat
# ----------------------------------------------------------------------------
import argparse
import fnmatch
import sys

def groups(inputs, outputs):
    return ((inputs, "setup_ps", f"{inputs} setup"),
            (inputs, "hold_ps", f"{inputs} hold"),
            (outputs, "setup_ps", f"{outputs} clock to output, late"),
            (outputs, "hold_ps", f"{outputs} clock to output, early"))


def read(path):
    slacks = {}
    with open(path) as table:
        header = table.readline().split()
        for line in table:
            words = line.split()
            if len(words) != len(header):
                sys.exit(f"compare: unparsed line in {path}: {line.rstrip()}")
            slacks[words[0]] = dict(zip(header[1:], map(float, words[1:])))
    if not slacks:
        sys.exit(f"compare: no ports in {path}")
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("--flat", required=True)
parser.add_argument("--model", required=True)
parser.add_argument("--tolerance-ps", type=float, required=True)
parser.add_argument("--title", default="")
parser.add_argument("--inputs", default="in_*", help="pattern of the input ports")
parser.add_argument("--outputs", default="out*", help="pattern of the output ports")
args = parser.parse_args()

flat = read(args.flat)
model = read(args.model)
if set(flat) != set(model):
    only = sorted(set(flat) ^ set(model))
    sys.exit(f"compare: {len(only)} ports in one table only, such as {', '.join(only[:3])}")

print(args.title)
print(f"{'paths':<30} {'ports':>6} {'flat_ps':>9} {'model_ps':>9} {'diff_ps':>8} {'max_abs_ps':>10}  worst port")
failed = []
for pattern, figure, label in groups(args.inputs, args.outputs):
    ports = sorted(name for name in flat if fnmatch.fnmatch(name, pattern))
    if not ports:
        sys.exit(f"compare: no port matches {pattern}")
    worst_flat = min(flat[name][figure] for name in ports)
    worst_model = min(model[name][figure] for name in ports)
    differences = {name: model[name][figure] - flat[name][figure] for name in ports}
    port = max(differences, key=lambda name: abs(differences[name]))
    largest = abs(differences[port])
    print(f"{label:<30} {len(ports):>6} {worst_flat:>9.1f} {worst_model:>9.1f} "
          f"{worst_model - worst_flat:>8.1f} {largest:>10.1f}  {port}")
    if largest > args.tolerance_ps:
        failed.append(label)

print(f"diff_ps is the model's worst slack less the flat one; a positive figure is optimistic.")
if failed:
    print(f"compare: model off by more than {args.tolerance_ps} ps on {', '.join(failed)}")
    sys.exit(1)
