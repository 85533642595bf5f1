import argparse
import math
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="folder of the hold_loss.tcl outputs, named hold_<stage>_<mode>.txt")
parser.add_argument("--func-margin", type=float, default=25.0)
parser.add_argument("--shift-margin", type=float, default=18.0)
parser.add_argument("--near", type=float, default=10.0)
parser.add_argument("--route-floor", type=float, default=11.0)
parser.add_argument("--table", help="per-endpoint slack table to write")
args = parser.parse_args()

STAGES = ["cts", "grt", "route"]
MODES = ["func", "shift"]


def read(stage, mode):
    path = f"{args.folder}/hold_{stage}_{mode}.txt"
    slacks = {}
    links = {}
    with open(path) as lines:
        first = next(lines).split()
        if first[:4] != ["STAGE", stage, "MODE", mode]:
            sys.exit(f"{path} is not stage {stage} in mode {mode}")
        for line in lines:
            fields = line.split()
            if fields[0] == "ENDPOINT" and len(fields) == 4:
                slacks[fields[1]] = (fields[2], float(fields[3]))
            elif fields[0] == "LINK" and len(fields) == 7:
                links[fields[2]] = (fields[1], fields[3] == fields[4], int(fields[5]), int(fields[6]), fields[3] == "PORT")
            elif fields[0] == "STAGE":
                continue
            else:
                sys.exit(f"unparsed line in {path}: {line.strip()}")
    if not slacks or not links:
        sys.exit(f"{path} holds no endpoints or no scan links")
    return slacks, links


data = {(stage, mode): read(stage, mode) for stage in STAGES for mode in MODES}


def selected(mode):
    # Shift paths end on SI pins in shift mode, functional paths on every other pin in func mode.
    route = data["route", mode][0]
    wanted = "SI" if mode == "shift" else "OTHER"
    names = sorted(name for name, (kind, slack) in route.items() if kind == wanted)
    for stage in STAGES:
        missing = [name for name in names if name not in data[stage, mode][0]]
        if missing:
            sys.exit(f"{len(missing)} endpoints of the routed block have no slack at {stage}, {missing[0]} first")
    return names


def rank(values, fraction):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


def statistics(losses):
    if not losses:
        return ["0", "", "", "", ""]
    return [str(len(losses)), f"{sum(losses) / len(losses):.1f}", f"{rank(losses, 0.9):.1f}",
            f"{rank(losses, 0.99):.1f}", f"{max(losses):.1f}"]


def list_table(title, header, rows):
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    print()


# LOSS
rows = []
below = []
table = []
for mode in MODES:
    names = selected(mode)
    paths = "shift (SI, shift mode)" if mode == "shift" else "functional (func mode)"
    margin = args.shift_margin if mode == "shift" else args.func_margin
    route = data["route", mode][0]
    for stage in ["cts", "grt"]:
        slacks = data[stage, mode][0]
        losses = [slacks[name][1] - route[name][1] for name in names]
        near = [slacks[name][1] - route[name][1] for name in names if slacks[name][1] <= margin + args.near]
        rows.append([paths, stage, "all"] + statistics(losses))
        rows.append([paths, stage, f"at most {margin + args.near:g} ps at {stage}"] + statistics(near))
    below.append([paths, str(len(names)), str(sum(1 for name in names if route[name][1] < args.route_floor)),
                  f"{min(route[name][1] for name in names):.1f}"])
    for name in names:
        table.append([mode, name] + [f"{data[stage, mode][0][name][1]:.1f}" for stage in STAGES])
list_table("Hold loss at FF from each stage to the routed block before the hold step (ps)",
           ["paths", "stage", "endpoints", "count", "mean", "p90", "p99", "max"], rows)
list_table(f"Endpoints below {args.route_floor:g} ps at FF on the routed block before the hold step",
           ["paths", "endpoints", f"below {args.route_floor:g} ps", "worst (ps)"], below)

# SCAN LINKS
# Leaves are those after the tree. A chain's first link starts at its scan input port and is counted apart.
tree_links = data["cts", "shift"][1]
rows = []
for stage in STAGES:
    links = data[stage, "shift"][1]
    if {sink: link[0] for sink, link in links.items()} != {sink: link[0] for sink, link in tree_links.items()}:
        sys.exit(f"scan links at {stage} differ from those after the tree")
    counts = {True: [0, 0, 0], False: [0, 0, 0]}
    for sink, (source, same, hold, other, port) in links.items():
        if port:
            continue
        same = tree_links[sink][1]
        counts[same][0] += 1
        counts[same][1] += hold
        counts[same][2] += other
    for same in (True, False):
        count, hold, other = counts[same]
        rows.append([stage, "same leaf" if same else "across leaves", str(count), str(hold),
                     f"{hold / count:.2f}" if count else "", str(other)])
ports = sum(1 for link in tree_links.values() if link[4])
list_table("Scan links by clock leaf after the tree, and their hold cells at each stage",
           ["stage", "link", "links", "hold cells", "per link", "other buffers"], rows)
print(f"links from a scan input port, not counted above: {ports}")

if args.table:
    with open(args.table, "w") as output:
        output.write("mode\tendpoint\tcts_ps\tgrt_ps\troute_ps\n")
        for row in table:
            output.write("\t".join(row) + "\n")
