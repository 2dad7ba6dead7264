import argparse
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--sources", required=True, nargs="+")
parser.add_argument("--include", default=[], nargs="*")
parser.add_argument("--libs", required=True, nargs="+")
parser.add_argument("--stages", required=True)
parser.add_argument("--clock", required=True, nargs="+")
parser.add_argument("--remove-port", default=[], nargs="*")
parser.add_argument("--constant", default=[], nargs="*")
parser.add_argument("--blackbox", default=[], nargs="*")
parser.add_argument("--ignore-cells", default=[], nargs="*")
parser.add_argument("--out", required=True)
parser.add_argument("--threads", default="4")
parser.add_argument("--wall", default="3000")
args = parser.parse_args()

# eqcheck refuses paths through links and inputs in its working folder.
work = os.path.realpath(args.out)
inputs = os.path.join(work, "in")
shutil.rmtree(work, ignore_errors=True)
os.makedirs(inputs)

# REFERENCE
reference = os.path.join(inputs, "ref.v")
command = ["gatesyn", "ref", "--top", args.top, "-o", reference,
           "--findings", os.path.join(work, "findings.txt")]
for lib in args.libs:
    command += ["--lib", lib]
for port in args.remove_port:
    command += ["--remove-port", port]
for box in args.blackbox:
    command += ["--blackbox", box]
for folder in args.include:
    command += ["-I", folder]
command += [os.path.realpath(source) for source in args.sources]
with open(os.path.join(work, "ref.log"), "w") as log:
    if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
        sys.exit("equivalence: the reference could not be written, see " + work + "/ref.log")

# VALUES THAT THE RTL LEAVES OPEN
# The reference writes a read past the end of an array as x, and synthesis picks any value there, so
# such an x may take any value. An undriven net or a z is a fault, and keeps the x free.
findings = [line.split(None, 1) for line in open(os.path.join(work, "findings.txt")) if line.strip()]
open_values = [" ".join(item).strip() for item in findings if item[0] in ("x", "full_case", "parallel_case")]
faults = [" ".join(item).strip() for item in findings if item[0] in ("undriven", "z")]
golden_x = "dont_care" if open_values and not faults else "free"
for item in open_values + faults:
    print("equivalence: reference finding: " + item)
print("equivalence: golden_x " + golden_x)

# CANDIDATE
# Ports that the reference lost become plain wires of the candidate.
text = open(args.netlist).read()
for port in args.remove_port:
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        sys.exit("equivalence: no output " + port + " in " + args.netlist)
    header = re.compile(r"(module\s+" + re.escape(args.top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    found = header.search(text)
    names = [name.strip() for name in found.group(2).split(",")]
    names = [name for name in names if name != port]
    text = text[:found.start(2)] + ",\n    ".join(names) + text[found.end(2):]

# CLOCK GATE COPIES
# The flow splits each clock gate into copies (<gate>_c<N>), which eqcheck cannot pair with the
# reference's single gate. A copy whose clock, enable and test enable trace back, through buffers
# and pairs of inverters, to the same nets as its gate's is the same gate: its registers go back
# onto the gate's output and the copy is dropped. A copy that traces elsewhere stops the run.
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[^\s(]+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
cells = {}
driver = {}
for match in instance.finditer(text):
    cell, name = match.group(1), match.group(2).strip()
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {key: value.strip() for key, value in pin.findall(match.group(3))}
    cells[name] = (cell, pins, match.start(), match.end())
    for key in ("Y", "GCLK", "QN", "Q"):
        if key in pins:
            driver[pins[key]] = name


def trace(net):
    inverted = False
    for _ in range(200):
        source = driver.get(net)
        if source is None:
            return net, inverted
        cell, pins, _, _ = cells[source]
        if re.match(r"(BUF|HB)", cell):
            net = pins["A"]
        elif cell.startswith(("INV", "CKINV")):
            net = pins["A"]
            inverted = not inverted
        else:
            return net, inverted
    sys.exit("equivalence: no end to the buffers before net " + net)


copies = sorted(name for name, (cell, _, _, _) in cells.items()
                if cell.startswith("ICG") and re.search(r"_c\d+$", name))
merges = {}
drop = []
for name in copies:
    original = re.sub(r"_c\d+$", "", name)
    if original not in cells or not cells[original][0].startswith("ICG"):
        sys.exit("equivalence: clock gate copy %s has no gate %s" % (name, original))
    for key in ("CLK", "ENA", "SE"):
        mine = trace(cells[name][1][key])
        theirs = trace(cells[original][1][key])
        if mine != theirs:
            sys.exit("equivalence: clock gate copy %s takes %s from %s, its gate %s from %s"
                     % (name, key, mine, original, theirs))
    merges[cells[name][1]["GCLK"]] = cells[original][1]["GCLK"]
    drop.append(cells[name][2:])
for start, end in sorted(drop, reverse=True):
    text = text[:start] + text[end:]
if merges:
    net = re.compile(r"\((\s*)(%s)(\s*)\)" % "|".join(re.escape(key) for key in merges))
    text = net.sub(lambda found: "(" + found.group(1) + merges[found.group(2)] + found.group(3) + ")", text)
print("equivalence: %d clock gate copies merged into their gates" % len(copies))
shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))
open(os.path.join(inputs, "net.v"), "w").write(text)

# JOB
constants = ", ".join(item.replace("=", ": ") for item in args.constant)
job = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    "verilog_design1_top: '%s'" % args.top,
    "verilog_design2_top: '%s'" % args.top,
    "liberty_files: [%s]" % ", ".join("'%s'" % os.path.realpath(lib) for lib in args.libs),
    "mode: replace",
    "golden_x: %s" % golden_x,
    "coarse_cells: true",
    "clock: [%s]" % ", ".join(args.clock),
    "hints: ['in/stages']",
    "report_json: 'report.json'",
    "log_file: 'eqcheck.log'",
    "threads: %s" % args.threads,
    "budget_wall_s: %s" % args.wall,
]
if constants:
    job.append("constants: {%s}" % constants)
if len(args.clock) > 1:
    job.append("control_rule: off")
if args.ignore_cells:
    job.append("ignored_cells: [%s]" % ", ".join(args.ignore_cells))
open(os.path.join(work, "job.yaml"), "w").write("\n".join(job) + "\n")

result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
print("equivalence: eqcheck exit %d for %s (0 is a proof)" % (result.returncode, args.netlist))
sys.exit(result.returncode)
