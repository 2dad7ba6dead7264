import argparse
import hashlib
import os
import re
import sys
import time

# The specification's limit on SLVT, in percent of the standard cells
SLVT_LIMIT = 32.0

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule\b", re.M | re.S)

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--partition", action="append", default=[], help="netlist of a hardened partition")
parser.add_argument("--limit", type=float, default=SLVT_LIMIT, help="largest SLVT share in percent")
args = parser.parse_args()


def count(path):
    # {module: ({flavour: cells}, {other master: instances})} for each module of a netlist
    modules = {}
    try:
        text = open(path).read()
        written = time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(os.path.getmtime(path)))
    except OSError as error:
        sys.exit("FAIL  %s" % error)
    print("      %s, written %s, md5 %s" % (path, written, hashlib.md5(text.encode()).hexdigest()[:12]))
    for match in MODULE.finditer(text):
        flavours, others = {name: 0 for name in FLAVOURS}, {}
        for master, _ in INSTANCE.findall(match.group(2)):
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            flavour = CELL.search(master)
            if flavour and not PHYSICAL.match(master):
                flavours[flavour.group(1)] += 1
            elif not flavour:
                others[master] = others.get(master, 0) + 1
        modules[match.group(1)] = (flavours, others)
    if not modules:
        sys.exit("FAIL  %s holds no module" % path)
    return modules


def line(name, flavours):
    total = sum(flavours.values())
    share = 100.0 * flavours["SL"] / total if total else 0.0
    text = "%-28s %8d cells  " % (name, total) + "  ".join(
        "%s %d (%.1f%%)" % (FLAVOURS[key], value, 100.0 * value / total if total else 0.0)
        for key, value in flavours.items())
    return total, share, text


modules = {}
for path in args.partition:
    modules.update(count(path))
top_modules = count(args.netlist)
top = list(top_modules)[-1]
modules.update(top_modules)

failures = 0
judged = [(top, modules[top][0])]
if args.partition:
    whole = dict(modules[top][0])
    for master, instances in modules[top][1].items():
        if master in modules:
            for key, value in modules[master][0].items():
                whole[key] += instances * value
            judged.insert(0, ("%s (%dx)" % (master, instances), modules[master][0]))
    judged.append(("%s with partitions" % top, whole))

for name, flavours in judged:
    total, share, text = line(name, flavours)
    if total == 0:
        print("FAIL  " + text + "  no standard cells")
        failures += 1
    elif share > args.limit:
        print("FAIL  " + text + "  SLVT over %.1f%%" % args.limit)
        failures += 1
    else:
        print("ok    " + text)
skipped = sorted(set(modules[top][1]) - set(modules))
if skipped:
    print("      not counted: %s" % ", ".join("%s %d" % (master, modules[top][1][master]) for master in skipped))
print("check_vt %s: %s" % (top, "FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
