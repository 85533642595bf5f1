import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHAINS = 8
MODELS = sorted(Path("tb/models").glob("*.sv"))
BENCH = Path("tb/scan/tkm_scan_tb.sv")
PASS_CELL = re.compile(r"^(BUF|HB|INV)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_MUX = re.compile(r"^AOI22")
MUX_PAIRS = (("A1", "A2"), ("B1", "B2"))

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/tkm/final.v")
parser.add_argument("--chains", default="build/flow/reports/scan_chains.txt")
parser.add_argument("--work", default="build/checks/scan")
parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args()

errors = []


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s")
    Path(log).write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"{command[0]} exited with {result.returncode}, log in {log}")
    return result.stdout


for path in [Path(arguments.netlist), Path(arguments.chains), BENCH, *MODELS]:
    if not path.is_file():
        fail(f"missing {path}")
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set")
work = Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)

# CELL MODELS
# Standard cells come from the slow-corner Liberty functions. The clock gate has no function there, and the
# project's own models of the clock gate, the set/reset flop and the SRAM take precedence over Liberty.
library_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
groups = ["AO_{}_SS_nldm_211120.lib.gz", "INVBUF_{}_SS_nldm_220122.lib.gz", "OA_{}_SS_nldm_211120.lib.gz",
          "SIMPLE_{}_SS_nldm_211120.lib.gz", "SEQ_{}_SS_nldm_220123.lib"]
libraries = [library_dir / f"asap7sc7p5t_{group.format(vt)}" for vt in ("LVT", "SLVT") for group in groups]
for library in libraries:
    if not library.is_file():
        fail(f"missing {library}")
liberty_models = work / "liberty_cells.v"
script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {liberty_models}"], work / "yosys.log", 300)

module_pattern = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.M | re.S)
port_pattern = re.compile(r"\b(input|output)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)")
own = {}
for model in MODELS:
    for found in module_pattern.finditer(model.read_text()):
        own[found.group(1)] = found.group(2)
cells = {}
kept = []
for found in module_pattern.finditer(liberty_models.read_text()):
    if found.group(1) not in own:
        cells[found.group(1)] = found.group(2)
        kept.append(found.group(0))
cells.update(own)

# Liberty gives clock gates no function, so every drive strength of the ICG cell gets the function of the project's
# own ICGx1 model: the enable is latched while the clock is low.
gate_template = ("module {name} (input CLK, input ENA, input SE, output GCLK);\n"
                 "  reg enable_latch;\n"
                 "  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;\n"
                 "  assign GCLK = CLK & enable_latch;\n"
                 "endmodule\n")
netlist_text = Path(arguments.netlist).read_text()
for name in sorted(set(re.findall(r"^\s*(ICG\w+_ASAP7_75t_\w+)\s", netlist_text, re.M)) - set(cells)):
    kept.append(gate_template.format(name=name))
    cells[name] = "input CLK; input ENA; input SE; output GCLK;"
directions = {name: {port: kind for kind, port in port_pattern.findall(body)} for name, body in cells.items()}

# NETLIST
text = re.sub(r"//[^\n]*|/\*.*?\*/", "", netlist_text, flags=re.S)
top = re.search(r"^\s*module\s+tkm\b(.*?)^\s*endmodule", text, re.M | re.S)
if top is None:
    fail(f"{arguments.netlist} holds no module tkm")
body = top.group(1)

alias = {}


def root(net):
    while alias.get(net, net) != net:
        net = alias[net]
    return net


def clean(net):
    return net.replace("\\", "").strip()


for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
    alias[root(clean(left))] = root(clean(right))

keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
instance_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
statements = [statement.strip() for statement in body.split(";")[1:]]
unparsed = [statement for statement in statements
            if statement and statement.split()[0] not in keywords and not instance_pattern.match(statement + ";")]
if unparsed:
    fail(f"{len(unparsed)} statements of {arguments.netlist} not understood, e.g. {unparsed[0][:200]}")
connection_pattern = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
instances = {}
loads = {}
drivers = {}
unmodelled = {}
for master, name, connections in instance_pattern.findall(body):
    if master in keywords:
        continue
    name = clean(name)
    pins = {pin: root(clean(net)) for pin, net in connection_pattern.findall(connections) if net}
    instances[name] = (master, pins)
    if master not in directions:
        unmodelled.setdefault(master, 0)
        unmodelled[master] += len(pins)
        continue
    for pin, net in pins.items():
        kind = directions[master].get(pin)
        if kind is None:
            fail(f"{name} ({master}) has no pin {pin} in its model")
        (loads if kind == "input" else drivers).setdefault(net, []).append((name, pin))

# Physical cells without signal pins get empty modules. Any other cell without a model stops the check.
physical = [master for master, pins in unmodelled.items() if pins == 0]
missing = [master for master, pins in unmodelled.items() if pins > 0]
if missing:
    fail(f"no simulation model for {' '.join(sorted(missing))}")
with open(work / "cells.v", "w") as file:
    file.write("\n".join(kept) + "\n")
    for master in physical:
        file.write(f"module {master}; endmodule\n")


# CHAIN TRACE
# From a net, the next scan input, scan mux or scan output is found through buffers and inverters. Exactly one must be
# reachable, since a functional net that reaches none is not part of a chain.
def is_scan_flop(name):
    pins = directions.get(instances[name][0], {})
    return "SI" in pins and "SE" in pins and "QN" in pins


def single_output(name):
    master, pins = instances[name]
    outputs = [pin for pin, kind in directions[master].items() if kind == "output"]
    return pins.get(outputs[0]) if len(outputs) == 1 else None


def is_plain_flop(name):
    pins = directions.get(instances[name][0], {})
    return "CLK" in pins and "D" in pins and "QN" in pins and "SI" not in pins


def reach(net, targets, pin_name, mux_pins=None):
    found = []
    stack = [(net, 0, 0, 0)]
    seen = set()
    while stack:
        net, inverted, buffers, inverters = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in targets:
            found.append(("port", targets[net], inverted, buffers, inverters))
        for name, pin in loads.get(net, []):
            master = instances[name][0]
            if pin == pin_name and is_scan_flop(name):
                found.append(("flop", name, inverted, buffers, inverters))
            elif pin_name == "SI" and name in muxes and pin == muxes[name][1]:
                found.append(("flop", muxes[name][0], inverted ^ 1, buffers, inverters + 1))
            elif pin_name == "SI" and name in mux_candidates and mux_pins is not None:
                mux_pins.append(f"{name}.{pin}")
            elif PASS_CELL.match(master) and single_output(name):
                inverting = bool(INVERTER.match(master))
                stack.append((single_output(name), inverted ^ inverting, buffers + (not inverting),
                              inverters + inverting))
    return found


def clock_of(name):
    net = instances[name][1].get("CLK")
    for _ in range(200):
        if net in port_nets:
            return net
        source = drivers.get(net)
        if not source or len(source) != 1:
            return None
        driver_name = source[0][0]
        master, pins = instances[driver_name]
        if CLOCK_GATE.match(master):
            net = pins.get("CLK")
        elif PASS_CELL.match(master):
            net = next(iter(n for p, n in pins.items() if directions[master].get(p) == "input"), None)
        else:
            return None
    return None


port_nets = {root(port): port for port in ("core_clk", "apb_clk")}
scan_outputs = {root(f"scan_out[{chain}]"): chain for chain in range(CHAINS)}
scan_flops = {name for name in instances if is_scan_flop(name)}
if not scan_flops:
    fail(f"{arguments.netlist} holds no scan flop")


# SCAN MUX FLOPS
# A plain flop joins a chain through an AOI22 on its D pin. One AND pair holds scan_en and the scan data, the other
# the inverted enable and the next state. The AOI22 counts as one inverter, so with the flop's QN the member adds no
# inversion. Every AOI22 that drives the D pin of a plain flop must be wired this way.
def enable_polarity(net):
    polarity = {}
    stack = [(net, 0)]
    while stack:
        net, inverted = stack.pop()
        if inverted in polarity.setdefault(net, set()):
            continue
        polarity[net].add(inverted)
        for name, pin in loads.get(net, []):
            master = instances[name][0]
            if PASS_CELL.match(master) and single_output(name):
                stack.append((single_output(name), inverted ^ bool(INVERTER.match(master))))
    return polarity


enable = enable_polarity(root("scan_en"))
mux_candidates = {}
muxes = {}
for name, (master, pins) in instances.items():
    if not SCAN_MUX.match(master) or master not in directions:
        continue
    output_loads = loads.get(pins.get("Y"), [])
    flops = [load for load, pin in output_loads if pin == "D" and is_plain_flop(load)]
    if not flops:
        continue
    flop = flops[0]
    mux_candidates[name] = flop
    where = f"scan mux {name} of flop {flop}"
    if len(output_loads) != 1:
        others = [f"{load}.{pin}" for load, pin in output_loads if (load, pin) != (flop, "D")]
        errors.append(f"{where} drives more than the flop's D: {' '.join(others[:3])}")
        continue
    polarity = {pin: enable.get(pins.get(pin), set()) for pair in MUX_PAIRS for pin in pair}
    enabled_pairs = [pair for pair in MUX_PAIRS if any(polarity[pin] == {0} for pin in pair)]
    inverted_pairs = [pair for pair in MUX_PAIRS if any(polarity[pin] == {1} for pin in pair)]
    wiring = " ".join(f"{pin}={pins.get(pin, 'open')}" for pair in MUX_PAIRS for pin in pair)
    if not enabled_pairs:
        errors.append(f"{where} has no AND pair with scan_en ({wiring})")
        continue
    if not inverted_pairs:
        errors.append(f"{where} has no AND pair with the inverted scan_en ({wiring})")
        continue
    choices = [(first, second) for first in enabled_pairs for second in inverted_pairs if first != second]
    if len(choices) != 1:
        errors.append(f"{where} has no single pair with scan_en beside a pair with the inverted scan_en ({wiring})")
        continue
    enabled_pair = choices[0][0]
    data_pins = [pin for pin in enabled_pair if not polarity[pin]]
    if len(data_pins) != 1 or data_pins[0] not in pins:
        errors.append(f"{where} has no scan data pin beside scan_en in {'/'.join(enabled_pair)} ({wiring})")
        continue
    if pins[data_pins[0]] == instances[flop][1].get("QN"):
        errors.append(f"{where} takes the flop's own QN as scan data on {data_pins[0]} ({wiring})")
        continue
    muxes[name] = (flop, data_pins[0])
mux_flops = {flop: name for name, (flop, _) in muxes.items()}

traced = {}
placed = {}
for chain in range(CHAINS):
    net = root(f"scan_in[{chain}]")
    members = []
    buffers = inverters = 0
    while True:
        mux_pins = []
        found = reach(net, scan_outputs, "SI", mux_pins)
        if len(found) != 1:
            where = members[-1] if members else f"scan_in[{chain}]"
            errors.append(f"chain {chain} breaks after {where}: {len(found)} scan inputs or outputs reached"
                          + (f", and scan mux pins not taken as scan data: {' '.join(mux_pins)}" if mux_pins else ""))
            members = None
            break
        kind, target, inverted, through_buffers, through_inverters = found[0]
        buffers += through_buffers
        inverters += through_inverters
        if kind == "port":
            if target != chain:
                errors.append(f"chain {chain} ends on scan_out[{target}]")
                members = None
            break
        if target in placed:
            errors.append(f"{target} is on chain {placed[target]} and chain {chain}")
            members = None
            break
        placed[target] = chain
        members.append(target)
        net = instances[target][1].get("QN")
    if members:
        clocks = {clock_of(name) for name in members}
        traced[chain] = {"members": members, "buffers": buffers, "inverters": inverters,
                         "invert": (len(members) + inverters) % 2,
                         "clock": " ".join(sorted(port_nets.get(c, "unknown") for c in clocks))}
        if len(clocks) != 1 or None in clocks:
            errors.append(f"chain {chain} is clocked by {traced[chain]['clock']}")

off_chain = scan_flops - set(placed)
if off_chain:
    errors.append(f"{len(off_chain)} scan flops are on no chain, e.g. {sorted(off_chain)[0]}")
for flop in sorted(set(mux_candidates.values()) - set(placed)):
    errors.append(f"mux flop {flop} is on no chain")

# Every scan enable pin must see scan_en without inversion.
enabled = {name: inverted for _, name, inverted, _, _ in reach(root("scan_en"), {}, "SE")}
wrong_enable = [name for name in scan_flops if enabled.get(name) != 0]
if wrong_enable:
    errors.append(f"{len(wrong_enable)} scan flops do not take SE from scan_en, e.g. {sorted(wrong_enable)[0]}")

# FLOW RECORD
record_pattern = re.compile(r"^chain (\d+) (\S+) flops (\d+) .* first (\S+) last (\S+)$")
records = {}
for line in Path(arguments.chains).read_text().splitlines():
    found = record_pattern.match(line)
    if found:
        records[int(found.group(1))] = (found.group(2), int(found.group(3)), clean(found.group(4)), clean(found.group(5)))
    elif not line.startswith("synchronizer first stages"):
        errors.append(f"unparsed line in {arguments.chains}: {line}")
for chain in range(CHAINS):
    if chain not in records:
        errors.append(f"{arguments.chains} has no chain {chain}")
    elif chain in traced:
        clock, flops, first, last = records[chain]
        members = traced[chain]["members"]
        observed = (traced[chain]["clock"], len(members), members[0], members[-1])
        if observed != (clock, flops, first, last):
            errors.append(f"chain {chain} traced as {observed}, the flow recorded {(clock, flops, first, last)}")

# SIMULATION
results = {}
if len(traced) == CHAINS:
    sources = [str(BENCH), arguments.netlist, str(work / "cells.v"), *map(str, MODELS)]
    plusargs = [f"+length{chain}={len(traced[chain]['members'])}" for chain in range(CHAINS)]
    plusargs += [f"+invert{chain}={traced[chain]['invert']}" for chain in range(CHAINS)]
    if arguments.simulator == "icarus":
        image = str(work / "scan.vvp")
        run(["iverilog", "-g2012", "-s", "tkm_scan_tb", "-o", image, *sources], work / "compile.log", 600)
        output = run(["vvp", "-n", image, *plusargs], work / "simulation.log", arguments.timeout)
    else:
        shutil.rmtree(work / "obj", ignore_errors=True)
        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O1", "--x-assign", "unique",
             "--x-initial", "unique", "-j", "4", "--top-module", "tkm_scan_tb", "--Mdir", str(work / "obj"),
             "-o", "scan", *sources], work / "compile.log", 1800)
        output = run([str(work / "obj/scan"), *plusargs], work / "simulation.log", arguments.timeout)
    for line in output.splitlines():
        found = re.match(r"CHAIN (\d+) compared (\d+) mismatches (\d+) unknown (\d+) first_mismatch (-?\d+)$", line)
        if found:
            results[int(found.group(1))] = tuple(map(int, found.groups()[1:]))
    verdicts = {line for line in output.splitlines() if line in ("SCAN PASS", "SCAN FAIL")}
    if verdicts != {"SCAN PASS"}:
        errors.append(f"the simulation ended with {' '.join(sorted(verdicts)) or 'no verdict'}")
else:
    errors.append("simulation skipped because not every chain could be traced")

# REPORT
print(f"{'chain':>5} {'clock':>8} {'length':>6} {'buffers':>7} {'inverters':>9} {'inversions':>10} {'inverted':>8} "
      f"{'compared':>8} {'mismatches':>10} {'unknown':>7}  result")
for chain in range(CHAINS):
    info = traced.get(chain)
    outcome = results.get(chain)
    passed = info is not None and outcome is not None and outcome[1] == 0 and outcome[2] == 0 and outcome[0] > 0
    if info is not None and outcome is not None and not passed:
        errors.append(f"chain {chain}: {outcome[1]} mismatches, {outcome[2]} unknown, first at pattern bit {outcome[3]}")
    if info is None:
        print(f"{chain:>5} {'-':>8} {'-':>6} {'-':>7} {'-':>9} {'-':>10} {'-':>8} {'-':>8} {'-':>10} {'-':>7}  FAIL")
        continue
    compared, mismatches, unknown = (outcome[:3] if outcome else ("-", "-", "-"))
    print(f"{chain:>5} {info['clock']:>8} {len(info['members']):>6} {info['buffers']:>7} {info['inverters']:>9} "
          f"{len(info['members']) + info['inverters']:>10} "
          f"{'yes' if info['invert'] else 'no':>8} {compared:>8} {mismatches:>10} {unknown:>7}  "
          f"{'PASS' if passed else 'FAIL'}")
for flop, name in sorted(mux_flops.items()):
    if flop in placed:
        print(f"mux flop {flop} on chain {placed[flop]} through {name}")

for error in errors:
    print(f"FAIL {error}")
if errors or len(results) != CHAINS:
    print("scan shift FAILED")
    sys.exit(1)
mux_note = f" and {len(mux_flops)} mux flop{'s' if len(mux_flops) > 1 else ''}" if mux_flops else ""
print(f"scan shift passed on {arguments.netlist}, {len(scan_flops)} scan flops{mux_note} in {CHAINS} chains")
