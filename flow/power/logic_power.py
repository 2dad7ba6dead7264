import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lane", required=True, help="lane partition's sign-off folder")
parser.add_argument("--mac", required=True, help="MAC partition's sign-off folder")
parser.add_argument("--slice", required=True, help="slice's sign-off folder")
parser.add_argument("--lanes", type=int, default=4)
parser.add_argument("--max-mw", type=float, required=True, help="standard-cell logic over the whole slice")
args = parser.parse_args()

FIGURES = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw")


def figures(folder):
    path = folder + "/report.json"
    try:
        found = json.load(open(path))["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit("logic power: FAIL, cannot read %s (%s)" % (path, error))
    missing = [name for name in FIGURES if not isinstance(found.get(name), (int, float))]
    if missing:
        sys.exit("logic power: FAIL, %s has no %s" % (path, ", ".join(missing)))
    return found


# LOGIC OF EACH LEVEL
# A level's logic is its power less its macros; the slice's macros include its partitions.
lane = figures(args.lane)
mac = figures(args.mac)
top = figures(args.slice)
rows = [("lane", args.lanes, lane), ("mac", 1, mac), ("slice top", 1, top)]
total = 0.0
print("%-10s %6s %9s %9s %9s %9s" % ("level", "copies", "power", "macros", "logic", "clock"))
for name, copies, found in rows:
    logic = found["power_mw"] - found["macro_power_mw"]
    total += copies * logic
    print("%-10s %6d %9.2f %9.2f %9.2f %9.2f" % (name, copies, found["power_mw"], found["macro_power_mw"],
                                                 logic, found["clock_power_mw"]))

# MEMORIES
# The slice's own memories are its macro power less the partitions' own runs.
memories = top["macro_power_mw"] - args.lanes * lane["power_mw"] - mac["power_mw"]
print("memories: lane %.2f mW each, MAC %.2f mW, slice top %.2f mW (estimated memory models)"
      % (lane["macro_power_mw"], mac["macro_power_mw"], memories))

verdict = "PASS" if total <= args.max_mw else "FAIL"
print("logic power: %s, %.2f mW over the whole slice (at most %.2f)" % (verdict, total, args.max_mw))
sys.exit(0 if verdict == "PASS" else 1)
