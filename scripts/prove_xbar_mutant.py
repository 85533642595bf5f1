import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

XBAR = Path("rtl/tkm_xbar.sv")
BANK = Path("rtl/tkm_bank.sv")
PAIR = Path("scripts/xbar_mutant_pair.sv")
CONDITION = "if (bank_request[b]) begin"
MUTANTS = {
    "high": "if ((b == 4) ? 1'b1 : bank_request[b]) begin",
    "low": "if ((b == 4) ? 1'b0 : bank_request[b]) begin",
}
MATCHES = ["match_grant", "match_request_valid", "match_other_banks", "match_xbar_pending", "match_bank_pending",
           "match_saturated", "match_sweep", "match_sram_read", "match_sram_write", "match_checks"]
WRITE = "u_original_bank.read_valid"

# The pair compares its own copy of these checks, so the bank's simulation branch must hold exactly them.
BANK_CHECKS = [
    "if (reset_n && reset_seen) begin",
    "assert (!(sweep_start && sweep_active));",
    "assert (!(stage_valid && fifo_count == 3'(FIFO_DEPTH)));",
    "assert (!(sweep_pop && fifo_count == '0));",
    "if (read_valid && !read_wait) begin",
    "assert (4'(track_time - read_stamp) == 4'd7);",
    "assert (&valid_group_enable && &fifo_entry_enable);",
    "assert (valid_gate_test == test_mode && fifo_gate_test == test_mode);",
]

STUBS = """module tkm_sram_2p (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);
endmodule

// Every register behind a bank gate keeps its own load enable, and the gate is open whenever that enable is, so
// a gate that passes the clock through gives the same register values.
module tkm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule
"""

parser = argparse.ArgumentParser(epilog="Exit status: 0 proved, 1 difference found, 2 undecided or not run.")
parser.add_argument("--mutant", choices=sorted(MUTANTS), default="high")
parser.add_argument("--work", default="build/checks/xbar_mutant")
parser.add_argument("--depth", type=int, default=8)
parser.add_argument("--induction", type=int, default=3)
parser.add_argument("--timeout", type=int, default=600)
arguments = parser.parse_args()


def undecided(message):
    print(f"UNDECIDED {message}")
    sys.exit(2)


for path in [XBAR, BANK, PAIR]:
    if not path.is_file():
        undecided(f"missing {path}, run from the repository root")
work = Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)

# MUTATED CROSSBAR
xbar_lines = XBAR.read_text().splitlines(keepends=True)
found = [number for number, line in enumerate(xbar_lines) if line.strip() == CONDITION]
if len(found) != 1:
    undecided(f"{XBAR} holds {len(found)} lines '{CONDITION}', expected one")
line = found[0]
xbar_lines[line] = xbar_lines[line].replace(CONDITION, MUTANTS[arguments.mutant])
headers = [number for number, text in enumerate(xbar_lines) if text.startswith("module tkm_xbar (")]
if len(headers) != 1:
    undecided(f"{XBAR} does not declare module tkm_xbar exactly once")
xbar_lines[headers[0]] = xbar_lines[headers[0]].replace("module tkm_xbar (", "module tkm_xbar_mutant (")
mutant_file = work / "tkm_xbar_mutant.sv"
mutant_file.write_text("".join(xbar_lines))
print(f"mutant {arguments.mutant}: {XBAR}:{line + 1} '{CONDITION}' becomes '{MUTANTS[arguments.mutant]}'")

# BANK CHECKS
bank_text = BANK.read_text()
if "localparam int FIFO_DEPTH = 4;" not in bank_text:
    undecided(f"FIFO_DEPTH of {BANK} is not 4 as in the pair's copy of its checks")
branch = re.search(r"^`else$(.*?)^`endif$", bank_text, re.MULTILINE | re.DOTALL)
if not branch:
    undecided(f"no simulation branch of the checks in {BANK}")
checks = [text.strip() for text in branch.group(1).splitlines() if re.match(r"\s*(assert|if) \(", text)]
checks = [text for text in checks if text != "if (!reset_n) begin"]
if checks != BANK_CHECKS:
    undecided(f"the checks of {BANK} differ from the pair's copy: {checks}")

# YOSYS SCRIPTS
# The simulation branch of the bank's checks is read, since the mutant runs simulate it.
stub_file = work / "stubs.sv"
stub_file.write_text(STUBS)


def prologue(relate):
    sources = " ".join(str(path) for path in [XBAR, mutant_file, BANK, stub_file, PAIR])
    return f"""read_slang -U SYNTHESIS -G RELATE_REGISTERS={relate} --top xbar_mutant_pair {sources}
hierarchy -check -top xbar_mutant_pair
proc
flatten
select -assert-count 12 t:$check a:src=*tkm_bank.sv* %i
chformal -remove a:src=*tkm_bank.sv*
connect -set u_original_bank.u_sram.read_data read_data
connect -set u_mutant_bank.u_sram.read_data read_data
chformal -lower
select -assert-count {1 + relate} t:$assert
select -assert-count 1 t:$assume
opt_clean
check -assert
"""


# Traces from reset start both copies with every register at zero and take reset in the first cycle.
reset_start = "-set-init-zero -set-at 1 reset_n 0"
show = "-show reset_n,flush,lane_valid," + ",".join(MATCHES) + "," + WRITE
runs = {
    "bounded": prologue(0) + f"sat -seq {arguments.depth} -prove-asserts -set-assumes {reset_start} "
                             f"-timeout {arguments.timeout} {show} -dump_vcd {work}/bounded.vcd\n",
    "reach": prologue(0) + f"sat -seq {arguments.depth} -set-assumes {reset_start} -prove {WRITE} 0 "
                           f"-timeout {arguments.timeout} {show}\n",
    "induction": prologue(1) + f"sat -tempinduct -prove-asserts -set-assumes -maxsteps {arguments.induction} "
                               f"-timeout {arguments.timeout}\n",
}

# RUNS
# The induction decides. The bounded check from reset runs only when it does not close, to tell a real difference
# at the cut from an induction that is too weak.
started = time.monotonic()
seconds = {}


def run(names):
    begin = time.monotonic()
    processes = {}
    for name in names:
        script = work / f"{name}.ys"
        script.write_text(runs[name])
        try:
            processes[name] = subprocess.Popen(["yosys", "-q", "-l", str(work / f"{name}.log"), str(script)],
                                               stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
        except FileNotFoundError:
            undecided("yosys is not installed")
    for name, process in processes.items():
        try:
            status = process.wait(timeout=max(1.0, arguments.timeout - (time.monotonic() - started)))
        except subprocess.TimeoutExpired:
            for other in processes.values():
                other.kill()
            undecided(f"{name} ran past {arguments.timeout} s")
        seconds[name] = time.monotonic() - begin
        if status != 0:
            undecided(f"yosys {name} exited with {status}, log in {work}/{name}.log")
    return {name: (work / f"{name}.log").read_text() for name in names}


def model_rows(log):
    rows = {}
    for match in re.finditer(r"^\s+(\d+)\s+\\(\S+)\s+(\d+)\s+[0-9a-f]+\s+[01]+$", log, re.MULTILINE):
        rows.setdefault(int(match.group(1)), {})[match.group(2)] = int(match.group(3))
    return rows


logs = run(["induction", "reach"])

# TRAFFIC FROM RESET
reach = logs["reach"]
if "SAT proof finished - model found: FAIL!" not in reach:
    undecided(f"reach: no posting reaches the bank 4 SRAM write in {arguments.depth} cycles from reset, "
              f"log in {work}/reach.log")
rows = model_rows(reach)
writes = [step for step in sorted(rows) if rows[step].get(WRITE) == 1]
if not writes:
    undecided(f"reach: the trace shows no write, log in {work}/reach.log")
print(f"reach: a posting reaches the bank 4 SRAM write in cycle {writes[0]} of a trace from reset "
      f"({seconds['reach']:.1f} s)")

# INDUCTION
induction = logs["induction"]
lengths = re.findall(r"\*\* Trying induction with length (\d+) \*\*", induction)
if "Induction step proven: SUCCESS!" in induction and "FAIL" not in induction and lengths:
    print(f"induction: relation and cut outputs hold at length {lengths[-1]} ({seconds['induction']:.1f} s)")
    print(f"PROVED mutant {arguments.mutant} gives the same cut outputs as the design in every cycle, from every "
          f"common start state, for all inputs")
    sys.exit(0)
if "model found for base case: FAIL!" in induction:
    print(f"induction: the register relation breaks from a related start, log in {work}/induction.log")
else:
    print(f"induction: not closed within length {arguments.induction}, log in {work}/induction.log")

# BOUNDED CHECK FROM RESET
bounded = run(["bounded"])["bounded"]
if "SAT proof finished - no model found: SUCCESS!" in bounded:
    undecided(f"no difference at the cut in {arguments.depth} cycles from reset, and the induction did not close")
if "SAT proof finished - model found: FAIL!" not in bounded:
    undecided(f"bounded: no result, log in {work}/bounded.log")
rows = model_rows(bounded)
for step in sorted(rows):
    differing = [name for name in MATCHES if rows[step].get(name) == 0]
    if differing:
        print(f"bounded: difference in cycle {step} of {arguments.depth}: {', '.join(differing)}, "
              f"trace in {work}/bounded.vcd ({seconds['bounded']:.1f} s)")
        print(f"DIFFERENT mutant {arguments.mutant} changes the outputs of the cut")
        sys.exit(1)
undecided(f"bounded: a trace was found but no comparison fails in it, log in {work}/bounded.log")
