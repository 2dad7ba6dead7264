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


# Clock uncertainties and design-wide derates as the session wrote its constraints back
def read_constraints(path):
    uncertainty = {}
    derates = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "set_clock_uncertainty":
            sides = [side for side in ("setup", "hold") if f"-{side}" in words] or ["setup", "hold"]
            values = [word for word in words[1:] if not word.startswith("-")]
            value = float(values[0])
            clock = re.sub(r"[\[\]{}]|get_clocks", " ", " ".join(values[1:])).split()[0]
            for side in sides:
                uncertainty[(clock, side)] = value
        elif words[0] == "set_timing_derate" and len(words) <= 5 and "[" not in line:
            kinds = [kind for kind in ("cell_delay", "net_delay") if f"-{kind}" in words] or ["cell_delay", "net_delay"]
            if "-clock" in words or "-data" in words or "-rise" in words or "-fall" in words:
                continue
            side = "early" if "-early" in words else "late"
            for kind in kinds:
                derates[(kind, side)] = float(words[-1])
    return uncertainty, derates


# Lines between a line equal to start and the next one equal to stop, or None
def block(lines, start, stop):
    if start not in lines:
        return None
    first = lines.index(start) + 1
    if stop not in lines[first:]:
        return None
    return lines[first:lines.index(stop, first)]


def judge_mode(judge, where, lines, mode, limits, unit):
    figures = {"levels": {}, "clocks": {}, "entries": {}}
    text = "\n".join(lines)

    def number(pattern, name):
        found = re.search(pattern, text, re.MULTILINE)
        if not found:
            judge.fail(where, f"no figure {name}")
            return None
        return float(found.group(1))

    for side in ("setup", "hold"):
        figures[f"wns_{side}"] = number(rf"^WNS {side} (\S+)$", f"WNS {side}")
        figures[f"tns_{side}"] = number(rf"^TNS {side} (\S+)$", f"TNS {side}")
    found = re.search(r"^VIOLATORS setup (\d+) hold (\d+)$", text, re.MULTILINE)
    if found:
        figures["violators_setup"], figures["violators_hold"] = int(found.group(1)), int(found.group(2))
    else:
        judge.fail(where, "no violating endpoint count")

    # hierarchy: the link went down into every partition instance
    registers = dict((level, int(count)) for level, count in re.findall(r"^REGISTERS (\S+) (\d+)$", text, re.MULTILINE))
    figures["registers"] = registers
    partitions = [level for level in registers if level != "top"]
    if "top" not in registers or not partitions:
        judge.fail(where, "no register count for the top and its partitions")
    for level, count in registers.items():
        if count == 0:
            judge.fail(where, f"no register under {level}: it was linked as a black box")

    # parasitics match the netlists
    found = re.search(r"^ANNOTATION unannotated (\d+) loaded (\d+) partial (\d+)$", text, re.MULTILINE)
    if not found:
        judge.fail(where, "no annotation figures")
    else:
        figures["unannotated_loaded"] = int(found.group(2))
        figures["partially_annotated"] = int(found.group(3))
        if int(found.group(2)) or int(found.group(3)):
            judge.fail(where, f"{found.group(2)} loaded drivers without parasitics, {found.group(3)} partly annotated")

    # slack and violators
    for side in ("setup", "hold"):
        slack = figures.get(f"wns_{side}")
        if slack is not None and slack < 0:
            judge.fail(where, f"worst {side} slack {slack:.2f}")
        if figures.get(f"violators_{side}"):
            judge.fail(where, f"{figures[f'violators_{side}']} endpoints violate {side}")
    pattern = (r"^ENDPOINTS (\S+) count (\d+) setup (\S*) violators (\d+) hold (\S*) violators (\d+)$")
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
    for level in registers:
        if level not in figures["levels"]:
            judge.fail(where, f"no endpoint figures for {level}")

    # clock arrival at the sinks
    pattern = r"^CLOCK (\S+) (\S+) sinks (\d+)(?: early (\S+) (\S+) late (\S+) (\S+))?$"
    for clock, level, sinks, early_min, early_max, late_min, late_max in re.findall(pattern, text, re.MULTILINE):
        entry = {"sinks": int(sinks)}
        if int(sinks):
            entry.update(early_min=float(early_min), early_max=float(early_max),
                         late_min=float(late_min), late_max=float(late_max))
            entry["skew"] = round(entry["late_max"] - entry["early_min"], 2)
            entry["late_spread"] = round(entry["late_max"] - entry["late_min"], 2)
        figures["clocks"].setdefault(clock, {})[level] = entry
    if not figures["clocks"]:
        judge.fail(where, "no clock arrival figures")
    for clock, levels in figures["clocks"].items():
        if not levels.get("all", {}).get("sinks"):
            judge.fail(where, f"{clock} reaches no sink")
        for level in registers:
            if level not in levels:
                judge.fail(where, f"no arrival figures of {clock} for {level}")
    for clock, pin, early, late in re.findall(r"^ENTRY (\S+) (\S+) early (\S+) late (\S+)$", text, re.MULTILINE):
        figures["entries"].setdefault(clock, {})[pin] = {"early": float(early), "late": float(late)}
    for line in re.findall(r"^UNTIMED .*$", text, re.MULTILINE):
        judge.fail(where, f"clock pin without arrival: {line[8:]}")

    # skew between registers joined by a path
    for side in ("setup", "hold"):
        lines_of = block(lines, f"SKEW {side}", "END SKEW")
        if lines_of is None:
            judge.fail(where, f"no {side} skew section")
            continue
        clock = None
        for line in lines_of:
            found = re.match(r"^Clock (\S+)$", line.strip())
            if found:
                clock = found.group(1)
            found = re.match(rf"^(-?[\d.]+) {side} skew$", line.strip())
            if found and clock:
                figures["clocks"].setdefault(clock, {}).setdefault("paths", {})[f"{side}_skew"] = float(found.group(1))
        for clock in figures["clocks"]:
            if f"{side}_skew" not in figures["clocks"][clock].get("paths", {}):
                judge.fail(where, f"no {side} skew figure for {clock}")

    # worst paths
    for side in ("setup", "hold"):
        lines_of = block(lines, f"PATHS {side}", "END PATHS")
        if lines_of is None or not any(re.search(r"slack \((MET|VIOLATED)\)", line) for line in lines_of):
            judge.fail(where, f"no {side} paths")

    # constraints as the session held them
    found = re.search(r"^WRITTEN (\S+)$", text, re.MULTILINE)
    written = Path(found.group(1)) if found else None
    if written is None or not written.is_file():
        judge.fail(where, "no constraints written by the session")
        return figures
    uncertainty, derates = read_constraints(written)
    for clock in figures["clocks"]:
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
    return figures


def judge_corner(judge, folder, corner, modes, limits):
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
    figures["inputs"] = dict(re.findall(r"^((?:NETLIST|PARASITICS) \S+) (\S+)$", "\n".join(lines), re.MULTILINE))
    for mode in modes:
        section = block(lines, f"MODE {mode} CORNER {corner}",
                        next((line for line in lines if line.startswith(f"END MODE {mode} CORNER {corner} ")), None))
        if section is None:
            judge.fail(f"{corner} {mode}", "no complete section")
            continue
        seconds = re.search(r"seconds (\d+)", next(line for line in lines if line.startswith(f"END MODE {mode} CORNER {corner} ")))
        figures[mode] = judge_mode(judge, f"{corner} {mode}", section, mode, limits, unit)
        figures[mode]["seconds"] = int(seconds.group(1)) if seconds else None
    return figures


def table(summary):
    rows = ["corner mode  setup_wns hold_wns viol_s viol_h  clock     level    sinks  early_min late_max  skew",
            "-" * 100]
    for corner, modes in summary["corners"].items():
        for mode, figures in modes.items():
            if not isinstance(figures, dict) or "clocks" not in figures:
                continue
            head = (f"{corner:6} {mode:5} {figures.get('wns_setup', float('nan')):9.2f} "
                    f"{figures.get('wns_hold', float('nan')):8.2f} {figures.get('violators_setup', -1):6} "
                    f"{figures.get('violators_hold', -1):6}")
            for clock, levels in figures["clocks"].items():
                for level, entry in levels.items():
                    if level == "paths" or not entry.get("sinks"):
                        continue
                    rows.append(f"{head}  {clock:9} {level:8} {entry['sinks']:6} {entry['early_min']:10.2f} "
                                f"{entry['late_max']:8.2f} {entry['skew']:6.2f}")
                    head = " " * len(head)
    return "\n".join(rows)


def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing sessions and summarize their figures.")
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--limits", type=Path, required=True)
    parser.add_argument("--summary", type=Path, required=True)
    arguments = parser.parse_args()

    judge = Judge()
    limits = read_limits(arguments.limits)
    summary = {"corners": {}}
    for corner in arguments.corners:
        summary["corners"][corner] = judge_corner(judge, arguments.folder, corner, arguments.modes, limits)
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
