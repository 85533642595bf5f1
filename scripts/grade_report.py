"""Failing setup endpoints of one grade, by unit and path class.

Reads the JSON paths that scripts/grade_report.tcl writes and prints, for each path class, the endpoints, the worst
and total slack, the launch and capture clock arrivals, the data delay, the distance the data travels and the cells
on the paths. A class is named by the unit of its start point, the units its data passes through and the unit of its
end point. Two classes carry names of their own: the result stream's ready into the drain enables, and the lane stall
chain (crossbar grant into the aligner release and the ingress pop).
"""
import argparse
import collections
import json
import re
import sys

UNITS = ["u_ingress", "u_aligner", "u_mul", "u_xbar", "g_bank", "u_prune", "u_cand_queue", "u_sorter", "u_regs"]


def unit_of(instance, pin):
    if not instance:
        return "port:" + re.sub(r"\[\d+\]$", "", pin)
    name = instance.replace("\\", "")
    return next((unit for unit in UNITS if name.startswith(unit)), "top")


def register_of(pin):
    """The register name without its bit, Yosys suffix and pin."""
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def class_name(start, via, end):
    if start == "port:res_ready":
        return "res_ready into the drain enables"
    if "u_xbar" in via and "u_aligner" in via and end in ("u_ingress", "u_aligner"):
        return "lane stall chain"
    return " > ".join([start] + [unit for unit in via if unit not in (start, end)] + [end])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="JSON from scripts/grade_report.tcl")
    parser.add_argument("--slack", type=float, default=0.0, help="count endpoints below this slack in ps")
    args = parser.parse_args()
    text = open(args.paths).read()
    start = text.find("{")
    if start < 0:
        sys.exit(f"FAIL no JSON report in {args.paths}")
    checks = json.loads(text[start:])["checks"]

    classes = collections.OrderedDict()
    for check in checks:
        slack = check["slack"] * 1e12
        if slack >= args.slack:
            continue
        source = check["source_path"]
        # Before the tree the clocks are ideal: the data starts at zero, and the clock paths give no arrival.
        source_clock = check.get("source_clock_path") or []
        target_clock = check.get("target_clock_path") or []
        propagated = any(point["instance"] and point["pin"].endswith("/Y") for point in source_clock + target_clock)
        launch = source_clock[-1]["arrival"] * 1e12 if propagated and source_clock else 0.0
        capture = target_clock[-1]["arrival"] * 1e12 - check.get("target_clock_time", 0.0) if propagated and target_clock else None
        # The data path starts at the launching pin, after the clock pin of its register.
        data = [point for point in source if point.get("pin") != check["source_clock_path"][-1]["pin"]] \
            if check.get("source_clock_path") else source
        first = data[0]
        start_unit = unit_of(first["instance"], first["pin"])
        end_unit = unit_of(data[-1]["instance"], data[-1]["pin"])
        via = []
        for point in data:
            unit = unit_of(point["instance"], point["pin"])
            if unit.startswith("port") or unit == "top":
                continue
            if not via or via[-1] != unit:
                via.append(unit)
        xs = [point["x"] * 1e6 for point in data if "x" in point]
        ys = [point["y"] * 1e6 for point in data if "y" in point]
        travel = sum(abs(xs[i + 1] - xs[i]) + abs(ys[i + 1] - ys[i]) for i in range(len(xs) - 1))
        cells = {point["instance"]: point["cell"] for point in data if point["instance"]}
        name = class_name(start_unit, via, end_unit)
        entry = classes.setdefault(name, {"ends": 0, "worst": 0.0, "total": 0.0, "launch": [], "capture": [],
                                          "data": [], "travel": [], "cells": {}, "starts": collections.Counter(),
                                          "endregs": collections.Counter(), "worst_path": None})
        entry["ends"] += 1
        entry["total"] += slack
        if slack < entry["worst"] or entry["worst_path"] is None:
            entry["worst"] = slack
            entry["worst_path"] = (first["pin"], data[-1]["pin"])
        if propagated:
            entry["launch"].append(launch)
        if capture is not None:
            entry["capture"].append(capture)
        entry["data"].append(data[-1]["arrival"] * 1e12 - launch)
        entry["travel"].append(travel)
        entry["cells"].update(cells)
        entry["starts"][register_of(first["pin"])] += 1
        entry["endregs"][register_of(data[-1]["pin"])] += 1

    def mean(values):
        return sum(values) / len(values) if values else float("nan")

    total = sum(entry["ends"] for entry in classes.values())
    print(f"endpoints below {args.slack:.1f} ps: {total} in {len(classes)} classes")
    print(f"{'class':58s} {'ends':>6s} {'worst':>8s} {'total':>10s} {'launch':>7s} {'capture':>7s} {'data':>6s} "
          f"{'travel':>6s} {'cells':>6s}")
    ordered = sorted(classes.items(), key=lambda item: item[1]["worst"])
    for name, entry in ordered:
        print(f"{name[:58]:58s} {entry['ends']:6d} {entry['worst']:8.1f} {entry['total']:10.1f} "
              f"{mean(entry['launch']):7.1f} {mean(entry['capture']):7.1f} {mean(entry['data']):6.1f} "
              f"{mean(entry['travel']):6.1f} {len(entry['cells']):6d}")
    print()
    for name, entry in ordered:
        masters = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", cell) for cell in entry["cells"].values())
        vts = collections.Counter(re.search(r"_(L|SL|R)$", cell).group(1) if re.search(r"_(L|SL|R)$", cell) else "?"
                                  for cell in entry["cells"].values())
        print(f"## {name}")
        print(f"  worst path: {entry['worst_path'][0]} -> {entry['worst_path'][1]} ({entry['worst']:.1f} ps)")
        print("  start registers: " + ", ".join(f"{reg} ({count})" for reg, count in entry["starts"].most_common(6)))
        print("  end registers: " + ", ".join(f"{reg} ({count})" for reg, count in entry["endregs"].most_common(6)))
        if entry["launch"]:
            print(f"  launch arrival {min(entry['launch']):.1f} to {max(entry['launch']):.1f} ps"
                  + (f", capture arrival {min(entry['capture']):.1f} to {max(entry['capture']):.1f} ps" if entry["capture"] else ""))
        print("  cells: " + ", ".join(f"{master} {count}" for master, count in masters.most_common(8))
              + "; threshold voltage " + ", ".join(f"{vt} {count}" for vt, count in sorted(vts.items())))


if __name__ == "__main__":
    main()
