import argparse
import glob
import os
import re
import sys

# TARGETS
# Per level: utilization target and the band that placement repair may add, the pin edge and
# layers, the macros' orientation and edge, scan chains, and the highest routing layer.
TARGETS = {
    "lane": {"utilization": 56.0, "growth": 10.0, "pin_edge": "east", "pin_layers": {"M4", "M6"},
             "macro_orient": "N", "macro_edges": {"east"}, "chains": 2, "top_layer": "M6",
             "supply_layer": "M6"},
    "mac": {"utilization": 36.0, "growth": 10.0, "pin_edge": "west", "pin_layers": {"M4", "M6"},
            "macro_orient": "N", "macro_edges": {"east", "south"}, "chains": 2, "top_layer": "M6",
            "supply_layer": "M6"},
    # Stepping B's MAC partition fills stepping A's outline to the plan's 57%.
    "mac_b": {"utilization": 57.0, "growth": 10.0, "pin_edge": "west", "pin_layers": {"M4", "M6"},
              "macro_orient": "N", "macro_edges": {"east", "south"}, "chains": 2, "top_layer": "M6",
              "supply_layer": "M6"},
    # The slice has pins on every edge, by interface, and partitions in place of edge macros.
    "slice": {"utilization": None, "chains": 16, "top_layer": "M7", "supply_layer": "M7",
              "macro_orient": None, "macro_edges": None},
}
# Slice ports by edge, in the order they are matched: west and east on M4 and M6, north and south
# on M5 and M7. Chains 14 and 15 stand with the mesh bus, 13 with the APB, the rest on the north.
SLICE_PINS = [
    (r"mesh_in_|scan_(in|out)\[14\]", "west"),
    (r"mesh_out_|scan_(in|out)\[15\]", "east"),
    (r"apb_|scan_(in|out)\[13\]", "east"),
    (r"ct_out_|mesh_clk|mesh_rst_n", "south"),
    (r"cm_in_|io_in_|core_clk|core_rst_n|scan_en|scan_(in|out)\[", "north"),
]
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
SLICE_ORIENT = {"u_lane0": "N", "u_lane1": "N", "u_lane2": "N", "u_lane3": "FN", "u_mac": "N"}
CHANNEL_LIMIT_UM = 12.0
STAGE_REACH_UM = 40.0
MACRO_HALO_UM = 2.0
SLVT_LIMIT_PCT = 32.0

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=sorted(TARGETS))
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--config")
parser.add_argument("--lef", nargs="*", default=[], help="LEF files of partitions")
args = parser.parse_args()
target = TARGETS[args.level]
config = args.config or os.path.join("flow", args.level, "config.mk")
failures = []


def fail(text):
    failures.append(text)
    print("FAIL  " + text)


def good(text):
    print("ok    " + text)


# LIBRARY SIZES
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
sizes = {}
classes = {}
for lef in glob.glob(os.path.join(platform, "*.lef")) + args.lef:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["CLASS"]:
            classes[macro] = " ".join(words[1:]).rstrip(" ;")
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = (float(words[1]), float(words[3]))

# DEF
text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
core = [min(int(row[0]) for row in rows) / units, min(int(row[1]) for row in rows) / units,
        max(int(row[0]) + int(row[2]) * int(row[3]) for row in rows) / units,
        max(int(row[1]) for row in rows) / units + 0.27]

section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
components = {}
for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
    name, master, rest = match.groups()
    place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
    components[name] = {"master": master, "place": place and (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))}

# UTILIZATION
macros = {name: item for name, item in components.items() if classes.get(item["master"], "").startswith("BLOCK")}
cells = {name: item for name, item in components.items() if name not in macros}
unplaced = [name for name, item in components.items() if not item["place"]]
if unplaced:
    fail("%d instances are not placed, such as %s" % (len(unplaced), unplaced[0]))
cell_area = sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in cells.values()
                if not re.match(r"(FILLER|DECAP)", item["master"]))
macro_area = sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in macros.values())
core_area = (core[2] - core[0]) * (core[3] - core[1])
utilization = 100.0 * cell_area / (core_area - macro_area)
if target["utilization"] is None:
    good("utilization %.1f%% (cells %.0f um2 over %.0f um2 free), no target" % (
        utilization, cell_area, core_area - macro_area))
else:
    low, high = target["utilization"] - 2.0, target["utilization"] + target["growth"]
    line = "utilization %.1f%% (cells %.0f um2 over %.0f um2 free), band %.0f to %.0f%%" % (
        utilization, cell_area, core_area - macro_area, low, high)
    (good if low <= utilization <= high else fail)(line)

# THRESHOLD FLAVOURS
# SLVT may hold at most the specification's 32% of the standard cells, taps and fill aside.
logic = [item["master"] for item in cells.values()
         if not re.match(r"(TAPCELL|FILLER|DECAP)", item["master"])]
fast = sum(1 for master in logic if master.endswith("_ASAP7_75t_SL"))
share = 100.0 * fast / max(len(logic), 1)
(good if share <= SLVT_LIMIT_PCT else fail)("SLVT %d of %d cells, %.1f%%" % (fast, len(logic), share))

# MACROS AND KEEP-OUTS
for name, item in sorted(macros.items()):
    x, y, orient = item["place"]
    width, height = sizes[item["master"]]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    wanted = target["macro_orient"] or SLICE_ORIENT.get(name, "N")
    (good if orient == wanted else fail)("%s orientation %s" % (name, orient))
    if target["macro_edges"]:
        gaps = {"east": core[2] - (x + width), "south": y - core[1], "west": x - core[0], "north": core[3] - (y + height)}
        flush = sorted(edge for edge in target["macro_edges"] if abs(gaps[edge]) < 0.01)
        (good if flush else fail)("%s stands on the %s core edge" % (name, " and ".join(flush) or
                                                                  "no " + " or ".join(sorted(target["macro_edges"]))))
    inside = x >= core[0] - 0.001 and y >= core[1] - 0.001 and x + width <= core[2] + 0.001 and y + height <= core[3] + 0.001
    (good if inside else fail)("%s lies inside the core" % name)
    box = (x - MACRO_HALO_UM, y - MACRO_HALO_UM, x + width + MACRO_HALO_UM, y + height + MACRO_HALO_UM)
    intruders = []
    for other, cell in cells.items():
        if not cell["place"] or classes.get(cell["master"], "").startswith("CORE WELLTAP"):
            continue
        cx, cy, _ = cell["place"]
        cw, ch = sizes[cell["master"]]
        if cx < box[2] and cx + cw > box[0] and cy < box[3] and cy + ch > box[1]:
            intruders.append(other)
    (good if not intruders else fail)("%s keep-out of %.0f um holds %d cells%s" % (
        name, MACRO_HALO_UM, len(intruders), (", such as " + intruders[0]) if intruders else ""))

# PINS
pins_text = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
edges = {"east": (0, die[2]), "west": (0, die[0]), "north": (1, die[3]), "south": (1, die[1])}


def pin_edge(name):
    if args.level != "slice":
        return target["pin_edge"]
    for pattern, edge in SLICE_PINS:
        if re.match(pattern, name):
            return edge
    return None


wrong_side, wrong_layer, signal_pins, supply_layers, pin_places = [], [], 0, set(), {}
for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);\s*$", pins_text, re.M | re.S):
    name, net, rest = match.groups()
    layer = re.search(r"\+ LAYER (\S+)", rest)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
    if "USE POWER" in rest or "USE GROUND" in rest:
        supply_layers.add(layer.group(1) if layer else "none")
        continue
    signal_pins += 1
    edge = pin_edge(name)
    if place:
        pin_places[name] = (int(place.group(1)) / units, int(place.group(2)) / units)
    if not place or not edge or abs(pin_places[name][edges[edge][0]] - edges[edge][1]) > 0.5:
        wrong_side.append(name)
    layers = target.get("pin_layers") or EDGE_LAYERS.get(edge, set())
    if not layer or layer.group(1) not in layers:
        wrong_layer.append(name)
sides = target.get("pin_edge") or "interface's"
(good if not wrong_side else fail)("%d signal pins, %d off the %s edge%s" % (
    signal_pins, len(wrong_side), sides, (", such as " + wrong_side[0]) if wrong_side else ""))
(good if not wrong_layer else fail)("%d signal pins off their edge's layers%s" % (
    len(wrong_layer), (", such as " + wrong_layer[0]) if wrong_layer else ""))
if args.level == "slice":
    # The slice's grid is fed at points on its M7 straps and has no supply pins.
    (good if not supply_layers else fail)("supply pins on %s" % (" ".join(sorted(supply_layers)) or "no layer"))
else:
    (good if supply_layers == {target["supply_layer"]} else fail)("supply pins on %s" % " ".join(sorted(supply_layers)))

# PARTITIONS, CHANNELS AND CORRIDOR
# Every partition's pin edge lies on the spine, the channels between the partitions of a column are
# at most 12 um, and the mesh corridor under the columns holds no macro and the two stages stand at
# its west and east ends.
if args.level == "slice":
    boxes = {}
    for name, item in macros.items():
        x, y, orient = item["place"]
        width, height = sizes[item["master"]]
        boxes[name] = (x, y, x + width, y + height)
    lanes = sorted(name for name in boxes if components[name]["master"] == "ide_lane")
    if len(lanes) != 4 or "u_mac" not in boxes:
        fail("partitions %s" % " ".join(sorted(boxes)))
    else:
        spine_west = {round(boxes[name][2], 3) for name in lanes[:3]}
        spine_east = {round(boxes[name][0], 3) for name in (lanes[3], "u_mac")}
        (good if len(spine_west) == 1 else fail)("west column's pin edges at x %s um" % " ".join(map(str, sorted(spine_west))))
        (good if len(spine_east) == 1 else fail)("east column's pin edges at x %s um" % " ".join(map(str, sorted(spine_east))))
        columns = [sorted(lanes[:3], key=lambda name: boxes[name][1]), ["u_mac", lanes[3]]]
        for column in columns:
            for lower, upper in zip(column, column[1:]):
                gap = boxes[upper][1] - boxes[lower][3]
                (good if 0 <= gap <= CHANNEL_LIMIT_UM else fail)(
                    "channel between %s and %s %.2f um" % (lower, upper, gap))
    # The corridor is the band under the lowest partition.
    corridor_top = min(box[1] for box in boxes.values())
    bus = [place[1] for name, place in pin_places.items() if name.startswith(("mesh_in_", "mesh_out_"))]
    above = [y for y in bus if y > corridor_top]
    (good if len(bus) == 1154 and not above else fail)("mesh corridor up to y %.2f um holds %d of %d bus pins" % (
        corridor_top, len(bus) - len(above), len(bus)))
    for stage, edge in ((1, "west"), (2, "east")):
        flops = [(name, item) for name, item in cells.items() if name.startswith("u_mesh.stage%d_" % stage)]
        outside = [name for name, item in flops if item["place"][1] >= corridor_top]
        reach = [item["place"][0] - core[0] if edge == "west" else core[2] - item["place"][0] - sizes[item["master"]][0]
                 for name, item in flops]
        far = max(reach) if reach else 0.0
        (good if len(flops) == 577 and not outside and far <= STAGE_REACH_UM else fail)(
            "mesh stage %d: %d flops, %d above the corridor's rows, farthest %.1f um from the %s core edge" % (
                stage, len(flops), len(outside), far, edge))

# SCAN CHAINS
nets_text = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
net_of = {}
members = {}
for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", nets_text, re.M | re.S):
    net, rest = match.groups()
    pairs = re.findall(r"\( (\S+) (\S+) \)", rest)
    members[net] = pairs
    for inst, pin in pairs:
        net_of[(inst, pin)] = net
scan_flops = {name for name, item in cells.items() if item["master"].startswith("SDFH")}
plain_flops = [name for name, item in cells.items() if re.match(r"DFFH|DFFL", item["master"])]
(good if not plain_flops else fail)("%d scan flops, %d flops left out of scan" % (len(scan_flops), len(plain_flops)))


def loads(net, pin):
    return [inst for inst, name in members.get(net, []) if name == pin and inst in scan_flops]


def through_buffers(net, inverted=False):
    # nets reached from this one through buffers and inverters, with their polarity
    found, queue = [(net, False)], [(net, False)]
    while queue:
        current, flipped = queue.pop()
        for inst, pin in members.get(current, []):
            master = cells.get(inst, {}).get("master", "")
            if pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", master) and (inst, "Y") in net_of:
                item = (net_of[(inst, "Y")], flipped != bool(re.match(r"(INV|CKINV)", master)))
                found.append(item)
                queue.append(item)
    return [item for item, flipped in found if flipped == inverted]


# At the slice, chains 0 to 9 run inside the partitions, two each in lanes 0 to 3 and the MAC
# partition: the ports must reach the partition's own scan pins through buffers alone.
PARTITION_CHAINS = {chain: ("u_lane%d" % (chain // 2) if chain < 8 else "u_mac", chain % 2) for chain in range(10)}

seen = set()
lengths = []
for chain in range(target["chains"]):
    start = net_of.get(("PIN", "scan_in[%d]" % chain))
    end_net = net_of.get(("PIN", "scan_out[%d]" % chain))
    if args.level == "slice" and chain in PARTITION_CHAINS:
        partition, port = PARTITION_CHAINS[chain]
        entered = net_of.get((partition, "scan_in[%d]" % port)) in through_buffers(start or "")
        left = end_net in through_buffers(net_of.get((partition, "scan_out[%d]" % port), ""))
        (good if entered and left else fail)("chain %d: scan_in[%d] %s %s, its scan_out %s scan_out[%d]" % (
            chain, chain, "reaches" if entered else "does not reach", partition,
            "reaches" if left else "does not reach", chain))
        continue
    length, net, ended = 0, start, False
    while net:
        nets = through_buffers(net) + through_buffers(net, True)
        if end_net in nets and length:
            ended = True
            break
        following = [inst for item in nets for inst in loads(item, "SI")]
        if len(following) != 1 or following[0] in seen:
            break
        seen.add(following[0])
        length += 1
        net = net_of.get((following[0], "QN"))
    lengths.append(length)
    (good if ended else fail)("chain %d: %d flops from scan_in[%d]%s" % (
        chain, length, chain, " to scan_out" if ended else ", broken before scan_out"))
(good if seen == scan_flops else fail)("chains hold %d of %d scan flops" % (len(seen), len(scan_flops)))
# At the slice only the three core_clk chains share out one domain's flops.
balanced = lengths[:3] if args.level == "slice" else lengths
if balanced:
    (good if max(balanced) - min(balanced) <= 1 else fail)("chain lengths %s" % " ".join(map(str, lengths)))
enable_nets = through_buffers(net_of.get(("PIN", "scan_en"), ""))
enabled = {inst for item in enable_nets for inst in loads(item, "SE")}
(good if enabled == scan_flops else fail)("scan_en reaches %d of %d scan flops" % (len(enabled), len(scan_flops)))

# ROUTING LAYERS
settings = dict(re.findall(r"^export (\w+) *\??= *(.*?)\s*$", open(config).read(), re.M))
layer = settings.get("MAX_ROUTING_LAYER")
(good if layer == target["top_layer"] else fail)("flow's top routing layer %s" % layer)
special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
grid_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", special.group(1))) if special else set()
top = "M%d" % max(int(name[1:]) for name in grid_layers) if grid_layers else "none"
signal_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", nets_text))
if signal_layers:
    highest = max(int(name[1:]) for name in signal_layers)
    (good if highest <= int(target["top_layer"][1:]) else fail)("signal wires up to M%d" % highest)
(good if top == target["supply_layer"] else fail)("power grid ends on %s" % top)

print("check_layout %s: %s" % (args.level, "FAIL, %d findings" % len(failures) if failures else "PASS"))
sys.exit(1 if failures else 0)
