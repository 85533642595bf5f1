"""Write the design file of a speed grade from design.json, with core_clk at the grade's period."""
import argparse
import json

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--sources", help="folder of a patched copy of rtl/ and tb/, named in place of the originals")
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.load(open("design.json"))
clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
if len(clocks) != 1:
    raise SystemExit("design.json has no single core_clk entry")
clocks[0]["period_ns"] = args.period_ns
clocks[0]["target_ns"] = args.period_ns

# PATCHED COPY
if args.sources:
    def moved(path):
        if path.startswith(("rtl/", "tb/")):
            return f"{args.sources.rstrip('/')}/{path}"
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    if not any(path != moved(path) for path in json.load(open("design.json"))["files"]):
        raise SystemExit("design.json names no file under rtl/ or tb/")

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
