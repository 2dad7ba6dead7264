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
