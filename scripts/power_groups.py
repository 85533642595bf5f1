import argparse
import collections
import re
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--instances", required=True, help="per-instance power table of the sign-off run")
parser.add_argument("--power-script", required=True, help="sign-off power script, for its library list")
parser.add_argument("--ports", required=True, help="port loads and drives of the sign-off power run")
parser.add_argument("--activity", required=True, help="per-pin activity of the workload")
parser.add_argument("--database", required=True, help="routed database of the same block")
parser.add_argument("--spef", required=True, help="TT parasitics of the same block")
parser.add_argument("--work", required=True, help="folder for the flop power tables")
parser.add_argument("--macro-mw", type=float, default=2.0, help="power assumed on top of each SRAM's Liberty figure")
parser.add_argument("--registers", type=int, default=25)
args = parser.parse_args()

FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")

# POWER TABLE
table = {}
with open(args.instances) as lines:
    header = next(lines).rstrip("\n").split("\t")
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        sys.exit(f"unexpected header in {args.instances}: {header}")
    for number, line in enumerate(lines, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            sys.exit(f"{args.instances} line {number} has {len(fields)} fields")
        table[fields[0]] = (fields[1], *map(float, fields[2:]))
table_total = sum(row[4] for row in table.values())

# ACTIVITY
# Pin names join the instance and the pin with a dot, so the pin is the part after the last dot.
density = {}
setter = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
with open(args.activity) as lines:
    for line in lines:
        if not line.startswith("set "):
            continue
        match = setter.match(line.rstrip("\n"))
        if not match:
            sys.exit(f"unparsed activity line: {line.strip()}")
        density[match.group(1).replace("\\", "")] = float(match.group(2))

# DATABASE
libraries = re.search(r"set ::so::libs \[list (.*)\]", open(args.power_script).read())
if not libraries:
    sys.exit(f"no library list in {args.power_script}")
tcl = [f"read_liberty {library}" for library in libraries.group(1).split()]
tcl.append(f"read_db {args.database}")
tcl.append(f"sta::set_path_divider [lindex [exec grep -m1 DIVIDER {args.spef}] 1]")
tcl.append(f"read_spef {args.spef}")
tcl.append("sta::set_path_divider /")
tech = Tech()
design = Design(tech)


def run_tcl(commands):
    # evalTclString returns an error message as if it were a result, so each command is caught and tested.
    for command in commands:
        status = design.evalTclString(f"catch {{{command}}} ::tcl_message")
        if status != "0":
            sys.exit(f"Tcl failed on {command.splitlines()[0]}: {design.evalTclString('set ::tcl_message')}")


run_tcl(tcl)
block = design.getBlock()

# CLOCK TREE
# Every buffer, inverter and clock gate reached from a clock port through clock nets is a tree cell.
tree = set()
root_of = {}
for port in ("core_clk", "apb_clk"):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        sys.exit(f"no net on clock port {port}")
    nets = [bterm.getNet()]
    while nets:
        net = nets.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = inst.getName().replace("\\", "")
            master = inst.getMaster().getName()
            root_of.setdefault(name, port)
            if (BUFFER.match(master) or GATE.match(master)) and name not in tree:
                tree.add(name)
                nets.extend(out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet())
if not tree:
    sys.exit("no clock tree cell found")
port_density = {port: density[port] for port in ("core_clk", "apb_clk")}

# FLOP CLOCK PINS
# OpenSTA reads the sign-off libraries, parasitics and activity, and gives each flop's power with the activity as it
# is, with the data, scan and enable inputs at rest, and with every pin but the clock at rest. The last is the clock
# pin's share, since an output cannot toggle while its inputs do not.
tcl = [
    "set_cmd_units -time ns -capacitance pF -resistance kOhm",
    f"source {args.ports}",
    "namespace eval ::so {}",
    f"source {args.activity}",
    """proc flop_power {path} {
  set table [open $path w]
  foreach inst [sta::network_leaf_instances] {
    if {![regexp {^(SDF|DFF|ASYNC_DFF)} [get_property $inst ref_name]]} continue
    puts $table [join [list [string map {\\\\ {}} [get_full_name $inst]] {*}[sta::instance_power $inst [sta::cmd_scene]]] \\t]
  }
  close $table
}""",
    """proc rest_flops {directions} {
  foreach inst [sta::network_leaf_instances] {
    if {![regexp {^(SDF|DFF|ASYNC_DFF)} [get_property $inst ref_name]]} continue
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin lib_pin_name] eq "CLK" || [get_property $pin direction] ni $directions} continue
      sta::set_power_pin_activity $pin 0 0
    }
  }
}""",
    f"flop_power {args.work}/flops_active.tsv",
    "rest_flops input",
    f"flop_power {args.work}/flops_inputs_rest.tsv",
    "rest_flops {input output}",
    f"flop_power {args.work}/flops_clock_only.tsv",
    "puts FLOP_POWER_DONE",
]
run_tcl(tcl)


def flop_table(name):
    powers = {}
    with open(f"{args.work}/{name}.tsv") as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            powers[fields[0]] = float(fields[1])
    if not powers:
        sys.exit(f"no flop in {name}.tsv")
    return powers


active = flop_table("flops_active")
inputs_rest = flop_table("flops_inputs_rest")
clock_only = flop_table("flops_clock_only")
for name, internal in active.items():
    if name not in table or abs(table[name][1] - internal) > 1e-9 + 1e-6 * abs(internal):
        sys.exit(f"flop {name} reads {internal} W internal here and differs from the sign-off table")

# GROUPS
groups = collections.Counter()
sram_count = 0
for name, (cell, internal, switching, leakage, total) in table.items():
    groups["leakage"] += leakage
    dynamic = internal + switching
    if cell.startswith("fakeregfile"):
        groups["SRAMs (Liberty)"] += dynamic
        sram_count += 1
    elif name.startswith("spare_"):
        groups["spares"] += dynamic
    elif name.startswith("hold"):
        groups["hold cells"] += dynamic
    elif name in tree or GATE.match(cell):
        groups["tree buffers and clock gates"] += dynamic
    elif FLOP.match(cell):
        if name not in clock_only:
            sys.exit(f"flop {name} is missing from the OpenSTA tables")
        groups["clock pins of flops"] += clock_only[name]
        groups["flop data"] += dynamic - clock_only[name]
    else:
        groups["combinational logic"] += dynamic
if abs(sum(groups.values()) - table_total) > 1e-9:
    sys.exit("groups do not sum to the table total")
assumed = args.macro_mw * sram_count


def mw(watts):
    return f"{1e3 * watts:.2f}"


def list_table(title, header, rows):
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    print()


order = ["tree buffers and clock gates", "clock pins of flops", "flop data", "combinational logic", "hold cells",
         "spares", "leakage", "SRAMs (Liberty)"]
total = table_total + assumed / 1e3
rows = [[group, mw(groups[group]), f"{100 * groups[group] / total:.1f}"] for group in order]
rows.append([f"SRAMs (assumed, {args.macro_mw:g} mW x {sram_count})", f"{assumed:.2f}", f"{100 * assumed / 1e3 / total:.1f}"])
rows.append(["total", mw(total), "100.0"])
list_table("Power by group at TT on the workload", ["group", "mW", "%"], rows)
sram_leakage = sum(row[3] for row in table.values() if row[0].startswith("fakeregfile"))
logic = table_total - groups["SRAMs (Liberty)"] - sram_leakage
print(f"table total {mw(table_total)} mW, with the assumed SRAM power {mw(total)} mW, logic without SRAMs {mw(logic)} mW")
print(f"leakage {mw(groups['leakage'])} mW, of which the SRAMs {mw(sram_leakage)} mW")
flop_internal = sum(active.values())
print(f"flop internal power {mw(flop_internal)} mW: clock only {mw(sum(clock_only.values()))} mW, "
      f"inputs at rest but outputs active {mw(sum(inputs_rest.values()))} mW")
print(f"tree cells {len(tree)}, flops {len(active)}")
print()

# REGISTER GROUPS
registers = collections.defaultdict(list)
for name in active:
    register = re.sub(r"\$_[A-Za-z0-9_]+_$", "", name)
    register = re.sub(r"(\[\d+\])+$", "", register)
    registers[register].append(name)
rows = []
for register, flops in registers.items():
    power = sum(table[flop][4] for flop in flops)
    gated = 0
    toggles = []
    for flop in flops:
        port = root_of.get(flop)
        if port is None:
            sys.exit(f"flop {flop} is not reached from a clock port")
        frequency = port_density[port] / 2
        if density[f"{flop}.CLK"] < 0.99 * port_density[port]:
            gated += 1
        toggles.append(density[f"{flop}.D"] / frequency)
    if gated == 0:
        gating = "no"
    elif gated == len(flops):
        gating = "yes"
    else:
        gating = f"{gated} of {len(flops)}"
    rows.append([register, len(flops), gating, f"{sum(toggles) / len(toggles):.3f}", power])
rows.sort(key=lambda row: -row[4])
rows = [row[:4] + [f"{1e3 * row[4]:.3f}"] for row in rows[:args.registers]]
list_table(f"The {args.registers} register groups with the most power",
           ["register", "flops", "clock gated", "data toggles per cycle", "mW"], rows)
