import argparse
import os
import re
import sys

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
CELL_LEFS = [os.path.join(PLATFORM_LEF, name) for name in
             ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]
HALO_UM = 2.0
GROUPS = ("logic", "buffer", "clock", "tap")
LEFT_OUT = ("fill", "decap")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--macro-lef", nargs="*", default=[], help="LEF of every macro and partition in the DEF")
parser.add_argument("--cell-lef", nargs="*", default=CELL_LEFS)
parser.add_argument("--name", help="level named in the result line")
args = parser.parse_args()


def stop(path, text):
    print("utilization: %s: %s" % (path, text), file=sys.stderr)
    sys.exit(1)


# LEF
# Every macro must close and carry a class and a size, and the file must end with END LIBRARY.
sites, masters = {}, {}
for path in args.cell_lef + args.macro_lef:
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(path, error.strerror)
    statements = [line.split() for line in lines if line.strip() and not line.lstrip().startswith("#")]
    if not statements or statements[-1] != ["END", "LIBRARY"]:
        stop(path, "no END LIBRARY, the file is cut short")
    macro, site, pin, properties = None, None, None, False
    for words in statements:
        if words[0] == "PROPERTYDEFINITIONS" or properties:
            properties = words != ["END", "PROPERTYDEFINITIONS"]
        elif words[0] == "SITE" and macro is None:
            site = {"name": words[1]}
        elif words[0] == "MACRO":
            if macro:
                stop(path, "MACRO %s opens inside %s" % (words[1], macro["name"]))
            macro = {"name": words[1], "pins": {}}
        elif words[0] == "SIZE" and (macro or site):
            if len(words) < 4 or words[2] != "BY":
                stop(path, "SIZE of %s reads '%s'" % ((macro or site)["name"], " ".join(words)))
            try:
                (macro or site)["size"] = (float(words[1]), float(words[3]))
            except ValueError:
                stop(path, "SIZE of %s reads '%s'" % ((macro or site)["name"], " ".join(words)))
        elif words[0] == "CLASS" and macro and not pin:
            macro["class"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and pin:
            macro["pins"][pin] = words[1]
        elif words[0] == "END" and len(words) > 1:
            if pin and words[1] == pin:
                pin = None
            elif macro and words[1] == macro["name"]:
                for key in ("class", "size"):
                    if key not in macro:
                        stop(path, "macro %s has no %s" % (macro["name"], key.upper()))
                masters[macro["name"]] = macro
                macro = None
            elif site and words[1] == site["name"]:
                if "size" not in site:
                    stop(path, "site %s has no SIZE" % site["name"])
                sites[site["name"]] = site["size"]
                site = None
    if macro:
        stop(path, "macro %s does not end" % macro["name"])

# DEF
try:
    text = open(args.def_file).read()
except OSError as error:
    stop(args.def_file, error.strerror)
if not re.search(r"^END DESIGN\s*$", text, re.M):
    stop(args.def_file, "no END DESIGN, the file is cut short")
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
design = re.search(r"^DESIGN (\S+) ;", text, re.M)
if not units or not design:
    stop(args.def_file, "no DESIGN or UNITS line")
units = float(units.group(1))


def section(name):
    found = re.search(r"^%s (\d+) ;\n(.*?)^END %s\s*$" % (name, name), text, re.M | re.S)
    if not found:
        stop(args.def_file, "no complete %s section" % name)
    statements = [item.strip() for item in found.group(2).split(";") if item.strip()]
    if len(statements) != int(found.group(1)):
        stop(args.def_file, "%s holds %d statements, its header says %s" % (name, len(statements), found.group(1)))
    return statements


# ROWS
rows = []
for line in re.findall(r"^ROW .*$", text, re.M):
    row = re.match(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;$", line)
    if not row:
        stop(args.def_file, "row line '%s' is not a horizontal row" % line)
    name, site, x, y, count, step = row.groups()
    if site not in sites:
        stop(args.def_file, "row %s stands on site %s, which no cell LEF defines" % (name, site))
    width, height = sites[site]
    x, y = int(x) / units, int(y) / units
    rows.append((x, y, x + (int(count) - 1) * int(step) / units + width, y + height))
if not rows:
    stop(args.def_file, "no ROW lines")

# COMPONENTS
components = {}
for statement in section("COMPONENTS"):
    item = re.match(r"- (\S+) (\S+)(.*)$", statement, re.S)
    if not item:
        stop(args.def_file, "component '%s' is unreadable" % statement[:80])
    name, master, rest = item.groups()
    if master not in masters:
        stop(args.def_file, "component %s is a %s, which no LEF given defines" % (name, master))
    place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
    if not place:
        stop(args.def_file, "component %s is not placed" % name)
    components[name] = (master, int(place.group(1)) / units, int(place.group(2)) / units, place.group(3))

# CLOCK NETS
# A cell is a clock cell when one of its outputs drives a net that the DEF marks USE CLOCK.
clock_cells = set()
for statement in section("NETS"):
    if not re.search(r"\+ USE CLOCK\b", statement):
        continue
    connections = statement.split(" + ", 1)[0]
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections):
        if inst in components and masters[components[inst][0]]["pins"].get(pin) == "OUTPUT":
            clock_cells.add(inst)

# CELL GROUPS
areas = {group: 0.0 for group in GROUPS + LEFT_OUT + ("macro",)}
counts = dict.fromkeys(areas, 0)
macro_boxes = []
for name, (master, x, y, orient) in components.items():
    cell = masters[master]
    width, height = cell["size"]
    if cell["class"].startswith("BLOCK"):
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macro_boxes.append((x, y, x + width, y + height))
        group = "macro"
    elif cell["class"] == "CORE WELLTAP":
        group = "tap"
    elif cell["class"] == "CORE SPACER":
        group = "decap" if master.startswith("DECAP") else "fill"
    elif not cell["class"].startswith("CORE"):
        stop(args.def_file, "component %s is a %s of class %s" % (name, master, cell["class"]))
    elif name in clock_cells:
        group = "clock"
    elif re.match(r"(BUF|HB)", master):
        group = "buffer"
    else:
        group = "logic"
    areas[group] += width * height
    counts[group] += 1

# AREAS
# The denominator is the area of the rows' sites, which the floorplan cuts back around every macro
# and its halo. The core less macros and halos is worked out from the boxes as a cross-check.
row_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in rows)
core = (min(box[0] for box in rows), min(box[1] for box in rows),
        max(box[2] for box in rows), max(box[3] for box in rows))
core_area = (core[2] - core[0]) * (core[3] - core[1])


def covered(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        top, height = None, 0.0
        for low, high in spans:
            if top is None or low > top:
                height += high - low
                top = high
            elif high > top:
                height += high - top
                top = high
        total += (right - left) * height
    return total


def clipped(box, grow):
    return (max(box[0] - grow, core[0]), max(box[1] - grow, core[1]),
            min(box[2] + grow, core[2]), min(box[3] + grow, core[3]))


macro_core = covered([clipped(box, 0.0) for box in macro_boxes]) if macro_boxes else 0.0
halo_core = covered([clipped(box, HALO_UM) for box in macro_boxes]) if macro_boxes else 0.0
counted = sum(areas[group] for group in GROUPS)

# REPORT
label = args.name or design.group(1)
print("def %s (%s)" % (args.def_file, design.group(1)))
print("core %.3f x %.3f um, %.1f um2" % (core[2] - core[0], core[3] - core[1], core_area))
print("macros %d, %.1f um2 by their LEF, %.1f um2 of it in the core" % (counts["macro"], areas["macro"], macro_core))
print("core less macros %.1f um2, less macros and %.1f um halos %.1f um2" % (
    core_area - macro_core, HALO_UM, core_area - halo_core))
print("row sites %.1f um2 in %d rows" % (row_area, len(rows)))
for group in GROUPS + LEFT_OUT:
    print("%-7s %7d cells %10.1f um2%s" % (group, counts[group], areas[group],
                                          "  left out" if group in LEFT_OUT else ""))
print("counted %.1f um2 (logic, buffer, clock, tap)" % counted)
print("utilization %s: %.1f%% (%.1f um2 over %.1f um2 of row sites)" % (
    label, 100.0 * counted / row_area, counted, row_area))
