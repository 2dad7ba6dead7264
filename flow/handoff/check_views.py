import argparse
import os
import re
import sys
from bisect import bisect_right

EDGE = 0.001  # um, pin shapes that touch the die's edge


def fail(message):
    print(f"FAIL {message}")
    return 1


def side(rect, width, height):
    x1, y1, x2, y2 = rect
    sides = [name for name, touches in (("west", x1 <= EDGE), ("east", x2 >= width - EDGE),
                                        ("south", y1 <= EDGE), ("north", y2 >= height - EDGE)) if touches]
    return "+".join(sides) or "inside"


# LEF ABSTRACT
def read_lef(path, cell):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(cell)}\n(.*?)^END {re.escape(cell)}", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path} holds no MACRO {cell}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        use = re.search(r"USE (\w+)", pin)
        direction = re.search(r"DIRECTION (\w+)", pin)
        shapes = []
        for port in re.findall(r"PORT\n(.*?)END", pin, re.S):
            layer = None
            for line in port.splitlines():
                found = re.match(r"\s*LAYER (\S+)", line)
                if found:
                    layer = found.group(1)
                found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+)", line)
                if found:
                    shapes.append((layer, tuple(float(value) for value in found.groups())))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "direction": direction.group(1), "shapes": shapes}
    return {"size": (float(size.group(1)), float(size.group(2))),
            "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0), "pins": pins}


# FINAL DEF
def read_def(path):
    units = die = None
    pins = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS "):
                break
        text = []
        for line in stream:
            if line.startswith("END PINS"):
                break
            text.append(line)
    for entry in "".join(text).split(";"):
        name = re.search(r"^\s*- (\S+)", entry)
        if not name:
            continue
        use = re.search(r"\+ USE (\w+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shapes = []
        for port in entry.split("+ PORT")[1:] or [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if place.group(3) != "N":
                raise ValueError(f"pin {name.group(1)} is placed {place.group(3)}, which this check does not turn")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.append((layer, ((x + int(x1)) / units, (y + int(y1)) / units,
                                       (x + int(x2)) / units, (y + int(y2)) / units)))
        pins[name.group(1)] = {"use": use.group(1) if use else "SIGNAL",
                               "direction": direction.group(1) if direction else None, "shapes": shapes}
    return {"die": [value / units for value in die], "pins": pins}


# LIBERTY VIEW
def read_liberty(path, cell):
    text = open(path).read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        start = text.find(f'cell ("{cell}")')
    if start < 0:
        raise ValueError(f"{path} holds no cell {cell}")
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\) \{(.*?)\}", text[:start], re.S):
        variables = re.findall(r"variable_\d : (\w+);", body)
        indices = [[float(value) for value in index.split(",")] for index in re.findall(r'index_\d\("([^"]*)"\)', body)]
        templates[name] = dict(zip(variables, indices))
    pins = {}
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{\n(.*?)\n    \}', text[start:], re.S):
        pins[match.group(1)] = match.group(2)
    return templates, pins


def late_arc(templates, pin_text, clock, edge):
    for group in pin_text.split("timing() {")[1:]:
        if f'related_pin : "{clock}";' not in group or "timing_type : rising_edge;" not in group:
            continue
        if "sdf_cond" in group:
            continue  # early times
        table = re.search(rf"cell_{edge}\((\w+)\) \{{\s*values\((.*?)\);", group, re.S)
        if not table:
            return None
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', table.group(2))]
        return templates[table.group(1)], rows
    return None


def interpolate(axis, value):
    at = min(max(bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return at, (value - axis[at]) / (axis[at + 1] - axis[at])


def lookup(template, rows, transition, load):
    row, row_part = interpolate(template["input_net_transition"], transition)
    column, column_part = interpolate(template["total_output_net_capacitance"], load)
    low = rows[row][column] + (rows[row][column + 1] - rows[row][column]) * column_part
    high = rows[row + 1][column] + (rows[row + 1][column + 1] - rows[row + 1][column]) * column_part
    return low + (high - low) * row_part


# FLAT TIMING
# The worst setup path of the mode to an output port: the clock port's arrival and
# slew, and the arrival and edge at the output port.
def flat_output_path(path, mode, corner, cell, top):
    text = open(path).read()
    netlist = re.search(rf"^NETLIST {cell} (\S+)$", text, re.M)
    if not netlist or os.path.normpath(netlist.group(1)) != os.path.normpath(os.path.join(top, "layout", "final.v")):
        raise ValueError(f"{path} does not time the netlist of the sign-off run {top}")
    section = re.search(rf"^MODE {mode} CORNER {corner}\n(.*?)^END MODE {mode} CORNER {corner}", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no mode {mode} at corner {corner}")
    paths = re.search(r"^PATHS outputs\n(.*?)^END PATHS", section.group(1), re.S | re.M)
    if not paths:
        raise ValueError(f"{path} has no setup paths to output ports for mode {mode}")
    for block in paths.group(1).split("Startpoint: ")[1:]:
        end = re.search(r"Endpoint: (\S+) \(output port clocked by (\w+)\)", block)
        if not end:
            continue
        port, clock = end.groups()
        launch = block.split("data arrival time")[0]
        row = r"^\s*(?:\S+\s+)?(\S+)\s+(\S+)\s+(\S+) ([\^v]) {} \((in|out)\)$"
        clock_line = re.search(row.format(re.escape(clock)), launch, re.M)
        port_line = re.search(row.format(re.escape(port)), launch, re.M)
        if not clock_line or not port_line:
            raise ValueError(f"path to {port} lacks the clock port's or the output's line")
        return {"port": port, "clock": clock, "clock_slew": float(clock_line.group(1)),
                "clock_arrival": float(clock_line.group(3)), "port_arrival": float(port_line.group(3)),
                "edge": "rise" if port_line.group(4) == "^" else "fall"}
    raise ValueError(f"{path} lists no setup path to an output port in mode {mode}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True, help="the slow corner's Liberty view")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flat", required=True, help="the flat timing report of the slow corner")
    parser.add_argument("--flat-top", required=True, help="the slice's sign-off run, whose netlist the flat timing read")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--load", type=float, required=True, help="output load of the constraints, fF")
    parser.add_argument("--derate", type=float, required=True, help="late derate of the flat timing")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    options = parser.parse_args()
    failures = 0

    try:
        lef = read_lef(options.lef, options.cell)
        layout = read_def(options.def_file)
        templates, lib_pins = read_liberty(options.lib, options.cell)
        flat = flat_output_path(options.flat, options.mode, options.corner, options.cell, options.flat_top)
    except (OSError, ValueError, AttributeError) as error:
        return fail(f"cannot read the inputs: {error}")

    # SIZE
    x0, y0, x1, y1 = layout["die"]
    width, height = x1 - x0, y1 - y0
    print(f"SIZE lef {lef['size'][0]} x {lef['size'][1]} um, origin {lef['origin']}; "
          f"def {width} x {height} um, origin ({x0}, {y0})")
    if abs(lef["size"][0] - width) > EDGE or abs(lef["size"][1] - height) > EDGE or lef["origin"] != (-x0, -y0):
        failures += fail("size or origin differs")

    # PINS
    signal = {name for name, pin in layout["pins"].items() if pin["use"] == "SIGNAL"}
    lef_signal = {name for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    print(f"PINS def {len(signal)} signal of {len(layout['pins'])}, lef {len(lef_signal)} signal of "
          f"{len(lef['pins'])}, liberty {len(lib_pins)}")
    for name in sorted(signal - lef_signal):
        failures += fail(f"pin {name} of the layout is missing from the LEF")
    for name in sorted(lef_signal - signal):
        failures += fail(f"pin {name} of the LEF is not in the layout")
    for name in sorted(signal ^ set(lib_pins)):
        failures += fail(f"pin {name} is in only one of the layout and the Liberty view")
    sides = {}
    for name in sorted(signal & lef_signal):
        def_pin, lef_pin = layout["pins"][name], lef["pins"][name]
        if def_pin["direction"] != lef_pin["direction"]:
            failures += fail(f"pin {name} is {def_pin['direction']} in the layout, {lef_pin['direction']} in the LEF")
        placed = sorted((layer, side(rect, width, height)) for layer, rect in
                        ((layer, (r[0] - x0, r[1] - y0, r[2] - x0, r[3] - y0)) for layer, r in def_pin["shapes"]))
        drawn = sorted((layer, side(rect, width, height)) for layer, rect in lef_pin["shapes"])
        if placed != drawn:
            failures += fail(f"pin {name}: layout {placed}, LEF {drawn}")
        for layer, where in placed:
            sides[(layer, where)] = sides.get((layer, where), 0) + 1
        direction = re.search(r"direction : (\w+);", lib_pins.get(name, ""))
        if name in lib_pins and (not direction or direction.group(1) != def_pin["direction"].lower()):
            failures += fail(f"pin {name} has another direction in the Liberty view")
    print("SIDES " + ", ".join(f"{where} {layer} {count}" for (layer, where), count in sorted(sides.items(),
                                                                                          key=lambda item: item[0][::-1])))
    for name in sorted(set(layout["pins"]) - signal):
        if name not in lef["pins"]:
            failures += fail(f"supply pin {name} is missing from the LEF")

    # PORT ARC
    # The view holds undelayed arcs; the flat timing derates every late delay, so the view's arc
    # is scaled by the same factor. The clock port's arrival in the flat path is the driving cell's
    # delay, which the view leaves out, so the flat figure counts from the clock port.
    arc = late_arc(templates, lib_pins.get(flat["port"], ""), flat["clock"], flat["edge"])
    if arc is None:
        failures += fail(f"the Liberty view has no late {flat['clock']} arc to {flat['port']}")
    else:
        view = lookup(*arc, flat["clock_slew"], options.load) * options.derate
        measured = flat["port_arrival"] - flat["clock_arrival"]
        print(f"ARC {flat['clock']} to {flat['port']} ({flat['edge']}) at {flat['clock_slew']} ps clock slew and "
              f"{options.load} fF: view {view:.2f} ps (derated {options.derate}), flat {measured:.2f} ps, "
              f"difference {view - measured:+.2f} ps, tolerance {options.tolerance} ps")
        if abs(view - measured) > options.tolerance:
            failures += fail("the view's clock-to-output differs from the flat timing")

    print("VIEW CHECK " + ("PASS" if not failures else f"FAIL ({failures})"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
