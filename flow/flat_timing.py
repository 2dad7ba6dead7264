import argparse
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path

UNIT_NS = {"1ps": 1e-3, "1ns": 1.0}
SPEF_WARNING = re.compile(r"^\[WARNING STA-\d+\] \S+\.spef: .*$", re.MULTILINE)


class Judge:
    def __init__(self):
        self.failures = []

    def fail(self, where, text):
        self.failures.append(f"{where}: {text}")


def read_limits(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle).get("timing", {}).get("clock", [])


def uncertainty_limit(entries, clock, mode):
    for entry in entries:
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if fnmatch.fnmatchcase(clock, entry["name"]) and "uncertainty_ns" in entry:
            hold, setup = entry["uncertainty_ns"]
            return setup, hold
    return None


# Clocks, their uncertainties and the design-wide derates as the session wrote its constraints back
def read_constraints(path):
    clocks = []
    uncertainty = {}
    derates = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "create_clock" and "-name" in words:
            clocks.append(words[words.index("-name") + 1])
        elif words[0] == "set_clock_uncertainty":
            sides = [side for side in ("setup", "hold") if f"-{side}" in words] or ["setup", "hold"]
            values = [word for word in words[1:] if not word.startswith("-")]
            clock = re.sub(r"[\[\]{}]|get_clocks", " ", " ".join(values[1:])).split()[0]
            for side in sides:
                uncertainty[(clock, side)] = float(values[0])
        elif words[0] == "set_timing_derate" and "[" not in line:
            if {"-clock", "-data", "-rise", "-fall", "-cell_check"} & set(words):
                continue
            kinds = [kind for kind in ("cell_delay", "net_delay") if f"-{kind}" in words] or ["cell_delay", "net_delay"]
            side = "early" if "-early" in words else "late"
            for kind in kinds:
                derates[(kind, side)] = float(words[-1])
    return clocks, uncertainty, derates


# Lines between a line equal to start and the next one equal to stop, or None
def block(lines, start, stop):
    if start not in lines:
        return None
    first = lines.index(start) + 1
    if stop not in lines[first:]:
        return None
    return lines[first:lines.index(stop, first)]


def judge_mode(judge, where, lines, mode, limits, unit, levels):
    figures = {"levels": {}, "clocks": {}, "entries": {}}
    text = "\n".join(lines)

    def number(pattern, name):
        found = re.search(pattern, text, re.MULTILINE)
        if not found:
            judge.fail(where, f"no figure {name}")
            return None
        return float(found.group(1))

    # CONSTRAINTS AS THE SESSION HELD THEM
    found = re.search(r"^WRITTEN (\S+)$", text, re.MULTILINE)
    written = Path(found.group(1)) if found else None
    if written is None or not written.is_file():
        judge.fail(where, "no constraints written by the session")
        clocks, uncertainty, derates = [], {}, {}
    else:
        clocks, uncertainty, derates = read_constraints(written)
    if not clocks:
        judge.fail(where, "no clock in the constraints")
    for clock in clocks:
        limit = uncertainty_limit(limits, clock, mode)
        if limit is None:
            judge.fail(where, f"the limits give no uncertainty for {clock} in {mode}")
            continue
        for side, value in zip(("setup", "hold"), limit):
            held = uncertainty.get((clock, side))
            if held is None or abs(held * unit - value) > 1e-6:
                judge.fail(where, f"{clock} {side} uncertainty {held} against the limit's {value} ns")
    for kind in ("cell_delay", "net_delay"):
        for side, value in (("early", 0.95), ("late", 1.05)):
            held = derates.get((kind, side))
            if held is None or abs(held - value) > 1e-6:
                judge.fail(where, f"{kind} {side} derate {held} against {value}")

    # HIERARCHY
    # Registers under every partition instance show that the link went down into it.
    registers = {level: int(count) for level, count in re.findall(r"^REGISTERS (\S+) (\d+)$", text, re.MULTILINE)}
    figures["registers"] = registers
    for level in levels:
        if not registers.get(level):
            judge.fail(where, f"no register under {level}: not linked, or linked as a black box")

    # PARASITICS
    found = re.search(r"^ANNOTATION unannotated (\d+) loaded (\d+) partial (\d+)$", text, re.MULTILINE)
    if not found:
        judge.fail(where, "no annotation figures")
    else:
        figures["unannotated_loaded"] = int(found.group(2))
        figures["partially_annotated"] = int(found.group(3))
        if int(found.group(2)) or int(found.group(3)):
            judge.fail(where, f"{found.group(2)} loaded drivers without parasitics, {found.group(3)} partly annotated")

    # SLACK
    for side in ("setup", "hold"):
        figures[f"wns_{side}"] = number(rf"^WNS {side} (\S+)$", f"WNS {side}")
        figures[f"tns_{side}"] = number(rf"^TNS {side} (\S+)$", f"TNS {side}")
    found = re.search(r"^VIOLATORS setup (\d+) hold (\d+)$", text, re.MULTILINE)
    if found:
        figures["violators_setup"], figures["violators_hold"] = int(found.group(1)), int(found.group(2))
    else:
        judge.fail(where, "no violating endpoint count")
    for side in ("setup", "hold"):
        slack = figures.get(f"wns_{side}")
        if slack is not None and slack < 0:
            judge.fail(where, f"worst {side} slack {slack:.2f}")
        if figures.get(f"violators_{side}"):
            judge.fail(where, f"{figures[f'violators_{side}']} endpoints violate {side}")
    pattern = r"^ENDPOINTS (\S+) count (\d+) setup (\S*) violators (\d+) hold (\S*) violators (\d+)$"
    for level, count, setup, setup_violators, hold, hold_violators in re.findall(pattern, text, re.MULTILINE):
        figures["levels"][level] = {
            "endpoints": int(count),
            "setup": float(setup) if setup else None,
            "setup_violators": int(setup_violators),
            "hold": float(hold) if hold else None,
            "hold_violators": int(hold_violators),
        }
        if int(setup_violators) or int(hold_violators):
            judge.fail(where, f"{level}: {setup_violators} setup and {hold_violators} hold violators")
    for level in levels:
        if level not in figures["levels"]:
            judge.fail(where, f"no endpoint figures for {level}")

    # PATHS ACROSS THE PARTITIONS' PINS
    figures["boundary"] = {}
    pattern = r"^BOUNDARY (\S+) (input|output) (setup|hold) (?:none|(\S+) from (\S+) to (\S+))$"
    for level, direction, side, slack, start, end in re.findall(pattern, text, re.MULTILINE):
        entry = {"slack": float(slack), "from": start, "to": end} if slack else None
        figures["boundary"].setdefault(level, {}).setdefault(direction, {})[side] = entry
        if entry and entry["slack"] < 0:
            judge.fail(where, f"{side} slack {slack} on a path through the {direction}s of {level}")
    for level in levels[1:]:
        for direction in ("input", "output"):
            for side in ("setup", "hold"):
                if side not in figures["boundary"].get(level, {}).get(direction, {}):
                    judge.fail(where, f"no {side} figure for paths through the {direction}s of {level}")

    # CLOCK ARRIVAL
    # Every clock of the constraints has figures at every level; skew is the latest late arrival
    # less the earliest early one, and late_spread that of the late arrivals alone.
    pattern = r"^CLOCK (\S+) (\S+) sinks (\d+)(?: early (\S+) (\S+) late (\S+) (\S+))?$"
    for clock, level, sinks, early_min, early_max, late_min, late_max in re.findall(pattern, text, re.MULTILINE):
        entry = {"sinks": int(sinks)}
        if int(sinks):
            entry.update(early_min=float(early_min), early_max=float(early_max),
                         late_min=float(late_min), late_max=float(late_max))
            entry["skew"] = round(entry["late_max"] - entry["early_min"], 2)
            entry["late_spread"] = round(entry["late_max"] - entry["late_min"], 2)
        figures["clocks"].setdefault(clock, {})[level] = entry
    for clock, pin, early, late in re.findall(r"^ENTRY (\S+) (\S+) early (\S+) late (\S+)$", text, re.MULTILINE):
        figures["entries"].setdefault(clock, {})[pin] = {"early": float(early), "late": float(late)}
    for clock in clocks:
        arrivals = figures["clocks"].get(clock, {})
        if not arrivals.get("all", {}).get("sinks"):
            judge.fail(where, f"no sink figures for {clock}")
        for level in levels:
            if level not in arrivals:
                judge.fail(where, f"no arrival figures of {clock} for {level}")
            elif level != "top" and arrivals[level]["sinks"]:
                if not any(pin.startswith(f"{level}/") for pin in figures["entries"].get(clock, {})):
                    judge.fail(where, f"no entry pin of {clock} into {level}")
    for line in re.findall(r"^UNTIMED .*$", text, re.MULTILINE):
        judge.fail(where, f"clock pin without arrival: {line[8:]}")

    # SKEW BETWEEN REGISTERS ON A PATH
    figures["path_skew"] = {}
    for side in ("setup", "hold"):
        section = block(lines, f"SKEW {side}", "END SKEW")
        if section is None:
            judge.fail(where, f"no {side} skew section")
            continue
        clock = None
        for line in section:
            found = re.match(r"^Clock (\S+)$", line.strip())
            if found:
                clock = found.group(1)
            found = re.match(rf"^(-?[\d.]+) {side} skew$", line.strip())
            if found and clock:
                figures["path_skew"].setdefault(clock, {})[side] = float(found.group(1))
        for clock in clocks:
            if side not in figures["path_skew"].get(clock, {}):
                judge.fail(where, f"no {side} skew figure for {clock}")

    # WORST PATHS
    for side in ("setup", "hold"):
        section = block(lines, f"PATHS {side}", "END PATHS")
        if section is None or not any(re.search(r"slack \((MET|VIOLATED)\)", line) for line in section):
            judge.fail(where, f"no {side} paths")
    return figures


# Instances of the partitions' modules in the top's netlist, read apart from the session
def partition_instances(judge, where, top, modules, inputs):
    netlist = Path(inputs.get(f"NETLIST {top}", ""))
    if not netlist.is_file():
        judge.fail(where, "the report names no netlist of the top")
        return []
    for module in modules:
        if not Path(inputs.get(f"NETLIST {module}", "")).is_file():
            judge.fail(where, f"the report names no netlist of {module}, so it was linked as a black box")
    text = netlist.read_text()
    found = []
    for module in modules:
        instances = re.findall(rf"^\s*{re.escape(module)}\s+\\?(\S+)\s*\(", text, re.MULTILINE)
        if not instances:
            judge.fail(where, f"the top's netlist holds no instance of {module}")
        found += instances
    return found


def judge_corner(judge, folder, corner, modes, partitions, limits):
    where = corner
    figures = {}
    status = folder / f"{corner}.status"
    if not status.is_file():
        judge.fail(where, "the session left no status")
    else:
        code = status.read_text().strip()
        if code != "0":
            reason = {"124": "timed out"}.get(code, "failed")
            judge.fail(where, f"the session {reason} (status {code})")
    log = folder / f"{corner}.log"
    if log.is_file():
        text = log.read_text(errors="replace")
        errors = re.findall(r"^.*\[ERROR.*$|^Error: .*$", text, re.MULTILINE)
        for line in errors[:5]:
            judge.fail(where, f"log: {line.strip()}")
        warnings = SPEF_WARNING.findall(text)
        if warnings:
            judge.fail(where, f"{len(warnings)} warnings on the parasitics, such as {warnings[0]}")
    else:
        judge.fail(where, "no session log")
    report = folder / f"{corner}.rpt"
    if not report.is_file():
        judge.fail(where, "no report")
        return figures
    lines = report.read_text(errors="replace").splitlines()
    if not lines or lines[-1] != "END FLAT":
        judge.fail(where, "the report does not end: the session stopped early")
    found = re.search(r"^UNITS time (\S+)$", "\n".join(lines), re.MULTILINE)
    unit = UNIT_NS.get(found.group(1)) if found else None
    if unit is None:
        judge.fail(where, "no known time unit")
        unit = 1e-3
    found = re.search(r"^SECONDS (\d+)$", "\n".join(lines), re.MULTILINE)
    figures["seconds"] = int(found.group(1)) if found else None
    figures["inputs"] = inputs = dict(re.findall(r"^((?:NETLIST|PARASITICS) \S+) (\S+)$", "\n".join(lines), re.MULTILINE))
    found = re.match(r"^FLAT (\S+) CORNER ", lines[0]) if lines else None
    top = found.group(1) if found else ""
    levels = ["top"] + partition_instances(judge, where, top, partitions, inputs)
    for mode in modes:
        end = next((line for line in lines if line.startswith(f"END MODE {mode} CORNER {corner} ")), None)
        section = block(lines, f"MODE {mode} CORNER {corner}", end)
        if section is None:
            judge.fail(f"{corner} {mode}", "no complete section")
            continue
        figures[mode] = judge_mode(judge, f"{corner} {mode}", section, mode, limits, unit, levels)
        seconds = re.search(r" seconds (\d+)$", end)
        figures[mode]["seconds"] = int(seconds.group(1)) if seconds else None
    return figures


def table(summary):
    slack = ["corner mode  level     setup (ps)  hold (ps)  violators", "-" * 58]
    arrival = ["corner mode  clock     level    sinks  earliest  latest   skew  late spread  entry (late)", "-" * 87]
    for corner, modes in summary["corners"].items():
        for mode, figures in modes.items():
            if not isinstance(figures, dict) or "levels" not in figures:
                continue
            slack.append(f"{corner:6} {mode:5} {'all':8} {figures['wns_setup'] or 0:11.2f} {figures['wns_hold'] or 0:10.2f} "
                         f"{figures.get('violators_setup', '-')}/{figures.get('violators_hold', '-')}")
            for level, entry in figures["levels"].items():
                setup = "-" if entry["setup"] is None else f"{entry['setup']:.2f}"
                hold = "-" if entry["hold"] is None else f"{entry['hold']:.2f}"
                slack.append(f"{corner:6} {mode:5} {level:8} {setup:>11} {hold:>10} "
                             f"{entry['setup_violators']}/{entry['hold_violators']}")
            for clock, levels in figures["clocks"].items():
                for level, entry in levels.items():
                    if not entry.get("sinks"):
                        continue
                    entry_pins = [pin["late"] for name, pin in figures["entries"].get(clock, {}).items()
                                  if name.startswith(f"{level}/")]
                    entry_late = f"{max(entry_pins):.2f}" if entry_pins else "-"
                    arrival.append(f"{corner:6} {mode:5} {clock:9} {level:8} {entry['sinks']:6} {entry['early_min']:9.2f} "
                                   f"{entry['late_max']:7.2f} {entry['skew']:6.2f} {entry['late_spread']:12.2f}  {entry_late}")
    return "\n".join(slack + [""] + arrival)


def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing sessions and summarize their figures.")
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--partitions", nargs="+", required=True)
    parser.add_argument("--limits", type=Path, required=True)
    parser.add_argument("--summary", type=Path, required=True)
    arguments = parser.parse_args()

    judge = Judge()
    limits = read_limits(arguments.limits)
    summary = {"corners": {}}
    for corner in arguments.corners:
        summary["corners"][corner] = judge_corner(judge, arguments.folder, corner, arguments.modes,
                                                  arguments.partitions, limits)
    summary["verdict"] = "FAIL" if judge.failures else "PASS"
    summary["failures"] = judge.failures
    arguments.summary.write_text(json.dumps(summary, indent=1) + "\n")

    print(table(summary))
    for failure in judge.failures:
        print(f"FAIL {failure}")
    print(f"FLAT TIMING {summary['verdict']}")
    return 1 if judge.failures else 0


if __name__ == "__main__":
    sys.exit(main())
