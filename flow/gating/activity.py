#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys

MACROS = ["fakeram7_128x64", "fakeram7_64x256", "fakeregfile_128x64", "fakeregfile_64x64"]
FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe"}
STEPPING_B_TREE = "build/b/tree/"
LEVELS = ["u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_mac"]
OPERATORS = {"$and": "&", "$or": "|", "$xor": "^", "$logic_and": "&&", "$logic_or": "||",
             "$eq": "==", "$ne": "!=", "$lt": "<", "$le": "<=", "$gt": ">", "$ge": ">="}
UNARY = {"$not": "~", "$logic_not": "!", "$reduce_or": "|", "$reduce_and": "&", "$reduce_bool": "|"}


def run(command, cwd, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"failed ({result.returncode}): {' '.join(command)}; see {log}")


# NETLIST WITH ENABLES
def sources(design_path, tree):
    design = json.load(open(design_path))
    local = lambda path: path[len(STEPPING_B_TREE):] if path.startswith(STEPPING_B_TREE) else path
    return [local(f) for f in design["files"]], [local(f) for f in design["bench"]["files"]]


def elaborate(tree, design_path, out, threads):
    design = {"files": sources(design_path, tree)[0]}
    files = " ".join(design["files"] + [f"rtl/models/{name}.v" for name in MACROS])
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in MACROS)
    script = os.path.join(out, "enables.ys")
    with open(script, "w") as handle:
        handle.write(f"read_slang {files} --top ide_slice {blackboxes}\n")
        handle.write("hierarchy -top ide_slice\n")
        handle.write("chformal -remove\n")
        handle.write("opt -full\n")
        handle.write("memory -nomap\n")
        handle.write("opt -full\n")
        handle.write("memory_map\n")
        handle.write("opt -full\n")
        handle.write("opt_dff\n")
        handle.write("opt_clean\n")
        handle.write("bwmuxmap\n")
        handle.write("bmuxmap\n")
        handle.write("demuxmap\n")
        handle.write(f"write_json {out}/enables.json\n")
    run(["taskset", "-c", threads, "yosys", "-q", "-l", f"{out}/enables.log", script], tree, f"{out}/enables.out")
    return json.load(open(f"{out}/enables.json"))


def bit_names(module, level=None):
    names = {}
    for name, net in module["netnames"].items():
        if name.startswith("$") or net.get("hide_name"):
            continue
        top = name.split(".")[0]
        inside = top == level if level in LEVELS else top not in LEVELS
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
            rank = (not inside if level else False, -name.count("."), len(name))
            if bit not in names or rank < names[bit][4]:
                names[bit] = (name, label, len(net["bits"]), index, rank)
    return names


def drivers(module):
    table = {}
    for name, cell in module["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for index, bit in enumerate(cell["connections"][port]):
                    table[bit] = (name, port, index)
    return table


def expression(bit, module, names, driven, depth):
    if bit in ("0", "1"):
        return "1'b" + bit
    if bit in names:
        return names[bit][1]
    if bit not in driven or depth == 0:
        return "<net>"
    cell = module["cells"][driven[bit][0]]
    kind = cell["type"]
    pins = cell["connections"]

    def operand(port):
        bits = pins[port]
        if len(bits) == 1:
            return expression(bits[0], module, names, driven, depth - 1)
        first = names.get(bits[0])
        if first and all(names.get(b, (None,))[0] == first[0] for b in bits):
            if len(bits) == first[2]:
                return first[0]
            return f"{first[0]}[{first[3] + len(bits) - 1}:{first[3]}]"
        if all(b in ("0", "1") for b in bits):
            return str(int("".join(reversed(bits)), 2))
        parts = []
        for b in reversed(bits):
            part = names[b][0] if b in names else expression(b, module, names, driven, depth - 1)
            if not parts or parts[-1] != part:
                parts.append(part)
        if len(parts) <= 4:
            return "{" + ", ".join(parts) + "}"
        return "{...}"

    if kind in OPERATORS and len(pins["Y"]) == 1:
        return f"({operand('A')} {OPERATORS[kind]} {operand('B')})"
    if kind in UNARY:
        return f"{UNARY[kind]}{operand('A')}"
    if kind == "$mux":
        return f"({operand('S')} ? {operand('B')} : {operand('A')})"
    return f"<{kind}>"


def describe(enable, reset, module, names, driven):
    if enable is None:
        return "1 (always)"
    text = expression(enable[0], module, names, driven, 6)
    if not enable[1]:
        text = f"!{text}"
    if reset is not None:
        reset_text = expression(reset[0], module, names, driven, 3)
        text = f"{text} || {'' if reset[1] else '!'}{reset_text}"
    return text


# LOAD AND STATE VECTORS
def instrument(netlist):
    module = netlist["modules"]["ide_slice"]
    names = bit_names(module)
    level_names = {level: bit_names(module, level) for level in LEVELS + ["top"]}
    driven = drivers(module)
    ports = {port["bits"][0]: name for name, port in module["ports"].items() if len(port["bits"]) == 1}
    next_bit = [max(b for net in module["netnames"].values() for b in net["bits"] if isinstance(b, int)) + 1]

    def new_bit():
        next_bit[0] += 1
        return next_bit[0]

    def gate(kind, inputs):
        output = new_bit()
        name = f"$gating${len(module['cells'])}"
        ports = {"A": [inputs[0]], "Y": [output]}
        directions = {"A": "input", "Y": "output"}
        parameters = {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1}
        if len(inputs) == 2:
            ports["B"] = [inputs[1]]
            directions["B"] = "input"
            parameters.update({"B_SIGNED": 0, "B_WIDTH": 1})
        module["cells"][name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                                 "port_directions": directions, "connections": ports}
        return output

    groups = collections.OrderedDict()
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind not in FLOP_TYPES:
            continue
        pins = cell["connections"]
        parameters = cell["parameters"]

        def polarity(key):
            value = parameters.get(key, "1")
            return int(value, 2) if isinstance(value, str) else int(value)

        enable = None
        reset = None
        if "EN" in pins:
            enable = (pins["EN"][0], polarity("EN_POLARITY"))
        if kind == "$sdffe":
            reset = (pins["SRST"][0], polarity("SRST_POLARITY"))
        clock = ports.get(pins["CLK"][0], names.get(pins["CLK"][0], ("<net>", "<net>"))[1])
        key = (clock, enable, reset)
        groups.setdefault(key, []).append((name, pins["Q"]))

    records = []
    vectors = collections.defaultdict(list)
    for (clock, enable, reset), outputs in groups.items():
        by_level = collections.defaultdict(list)
        for cell, bits in outputs:
            fallback = re.sub(r"^\$\\?|\$rdreg.*$", "", cell) + " (read register)"
            for bit in bits:
                label = names.get(bit, (fallback,))[0]
                level = label.split(".")[0] if label.split(".")[0] in LEVELS else "top"
                by_level[level].append((bit, label))
        if enable is None:
            load = "1"
        else:
            load = enable[0] if enable[1] else gate("$not", [enable[0]])
            if reset is not None:
                active = reset[0] if reset[1] else gate("$not", [reset[0]])
                load = gate("$or", [load, active])
        for level, members in by_level.items():
            text = describe(enable, reset, module, level_names[level], driven)
            domain = re.sub(r"\W", "_", clock)
            index = len(vectors[domain])
            vectors[domain].append(load)
            state = f"gating_state_{domain}_{index}"
            module["netnames"][state] = {"hide_name": 0, "bits": [b for b, _ in members], "attributes": {}}
            registers = collections.Counter(label for _, label in members)
            records.append({"level": level, "clock": clock, "domain": domain, "index": index,
                            "enable": text, "bits": len(members), "registers": dict(registers)})
    for domain, loads in vectors.items():
        module["netnames"][f"gating_load_{domain}"] = {"hide_name": 0, "bits": loads, "attributes": {}}
    return records


# SIMULATION
def monitor(records, path):
    domains = collections.Counter(r["domain"] for r in records)
    with open(path, "w") as handle:
        handle.write("module gating_top;\n\n  ide_slice_tb bench ();\n\n")
        for domain, count in domains.items():
            handle.write(f"  longint {domain}_cycles;\n  longint {domain}_loads [{count}];\n")
            handle.write(f"  longint {domain}_changes [{count}];\n")
            for r in [r for r in records if r["domain"] == domain]:
                handle.write(f"  logic [{r['bits'] - 1}:0] {domain}_last_{r['index']};\n")
            handle.write(f"\n  always @(posedge bench.dut.{domain}) begin\n")
            handle.write(f"    {domain}_cycles <= {domain}_cycles + 1;\n")
            handle.write(f"    for (int i = 0; i < {count}; i++)\n")
            select = "[i]" if count > 1 else ""
            handle.write(f"      if (bench.dut.gating_load_{domain}{select} === 1'b1)\n")
            handle.write(f"        {domain}_loads[i] <= {domain}_loads[i] + 1;\n")
            for r in [r for r in records if r["domain"] == domain]:
                state = f"bench.dut.gating_state_{domain}_{r['index']}"
                handle.write(f"    {domain}_last_{r['index']} <= {state};\n")
                handle.write(f"    if ({domain}_cycles > 0 && {state} !== {domain}_last_{r['index']})\n")
                handle.write(f"      {domain}_changes[{r['index']}] <= {domain}_changes[{r['index']}] + 1;\n")
            handle.write("  end\n\n")
        handle.write("  initial begin\n")
        for domain in domains:
            handle.write(f"    {domain}_cycles = 0;\n")
            handle.write(f"    foreach ({domain}_loads[i]) {domain}_loads[i] = 0;\n")
            handle.write(f"    foreach ({domain}_changes[i]) {domain}_changes[i] = 0;\n")
        handle.write("  end\n\n  final begin\n")
        for domain, count in domains.items():
            handle.write(f"    $display(\"GATING cycles {domain} %0d\", {domain}_cycles);\n")
            handle.write(f"    for (int i = 0; i < {count}; i++)\n")
            handle.write(f"      $display(\"GATING group {domain} %0d %0d %0d\", i, {domain}_loads[i], "
                         f"{domain}_changes[i]);\n")
        handle.write("  end\n\nendmodule\n")


def simulate(tree, design_path, out, records, plusargs, threads):
    monitor(records, f"{out}/gating_top.sv")
    run(["taskset", "-c", threads, "yosys", "-q", "-p",
         f"read_json {out}/instrumented.json; write_verilog -noattr {out}/ide_slice_flops.v"],
        tree, f"{out}/write.log")
    models = [f"rtl/models/{name}.v" for name in MACROS]
    bench = sources(design_path, tree)[1]
    files = ["rtl/ide_pkg.sv"] + models + [f"{out}/ide_slice_flops.v"] + bench + [f"{out}/gating_top.sv"]
    jobs = str(len(threads.replace("-", ",").split(",")))
    run(["taskset", "-c", threads, "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "gating_top", "--timescale", "1ns/1ps", "--Mdir", f"{out}/obj", "-j", jobs, "-O1",
                    "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + files,
        tree, f"{out}/verilate.log")
    run(["taskset", "-c", threads, f"{out}/obj/Vgating_top"] + plusargs.split(), tree, f"{out}/run.log")


# TABLES
def tabulate(records, out, command, commit):
    log = open(f"{out}/run.log").read()
    if "BENCH PASS" not in log:
        sys.exit(f"the bench did not pass; see {out}/run.log")
    cycles = {m.group(1): int(m.group(2)) for m in re.finditer(r"GATING cycles (\S+) (\d+)", log)}
    for m in re.finditer(r"GATING group (\S+) (\d+) (\d+) (\d+)", log):
        for r in records:
            if r["domain"] == m.group(1) and r["index"] == int(m.group(2)):
                r["loads"] = int(m.group(3))
                r["changes"] = int(m.group(4))
                r["cycles"] = cycles[m.group(1)]
    for r in records:
        if "cycles" not in r:
            sys.exit(f"no count for group {r['domain']} {r['index']}")
    figures = re.findall(r"FIGURE \S+ \S+", log)
    json.dump({"command": command, "commit": commit, "figures": figures, "groups": records},
              open(f"{out}/activity.json", "w"), indent=1)
    return records, figures


def registers_text(registers):
    bases = collections.Counter()
    for label, count in registers.items():
        bases[re.sub(r"\[\d+\]$", "", label)] += count
    names = sorted(bases, key=lambda n: -bases[n])
    text = ", ".join(f"``{n}``" for n in names[:4])
    if len(names) > 4:
        text += f" and {len(names) - 4} more"
    return text


def percent(count, cycles):
    share = 100 * count / cycles
    return f"{share:.1f}%" if share >= 1 or share == 0 else f"{share:.2f}%"


def report(records, table_path, command, commit, figures, rows):
    lines = []
    levels = ["u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_mac", "top"]
    for level in levels:
        chosen = sorted([r for r in records if r["level"] == level], key=lambda r: -r["bits"])
        if not chosen:
            continue
        total = sum(r["bits"] for r in chosen)
        gateable = sum(r["bits"] for r in chosen if r["loads"] < 0.5 * r["cycles"])
        always = sum(r["bits"] for r in chosen if r["enable"] == "1 (always)")
        loading = sum(r["bits"] * r["loads"] / r["cycles"] for r in chosen)
        lines.append(f"{level}\n{'~' * len(level)}\n")
        cycles = ", ".join(sorted({f"{r['cycles']} {r['clock']}" for r in chosen}))
        lines.append(f"{total} flop bits in {len(chosen)} groups, over {cycles} cycles. {gateable} bits load in under half the "
                     f"cycles, {always} bits load in every cycle, and the bit-weighted load share is "
                     f"{100 * loading / total:.1f}%.\n")
        lines.append(".. list-table::\n   :header-rows: 1\n")
        lines.append("   * - group\n     - registers\n     - bits\n     - enable\n     - clock\n"
                     "     - loading (cycles)\n     - changing\n")
        for number, r in enumerate(chosen[:rows]):
            enable = r["enable"] if len(r["enable"]) < 90 else r["enable"][:87] + "..."
            lines.append(f"   * - {number + 1}\n     - {registers_text(r['registers'])}\n     - {r['bits']}\n"
                         f"     - ``{enable}``\n     - {r['clock']}\n"
                         f"     - {percent(r['loads'], r['cycles'])} ({r['loads']})\n"
                         f"     - {percent(r['changes'], r['cycles'])}\n")
        rest = chosen[rows:]
        if rest:
            bits = sum(r["bits"] for r in rest)
            share = sum(r["bits"] * r["loads"] / r["cycles"] for r in rest) / bits
            lines.append(f"The other {len(rest)} groups hold {bits} bits, loading in {100 * share:.1f}% of "
                         "cycles weighted by bits.\n")
    with open(table_path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", default=".")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="build/gating")
    parser.add_argument("--plusargs", default="+test=workload +period_ns=0.7407")
    parser.add_argument("--threads", default="0-1")
    parser.add_argument("--rows", type=int, default=15)
    parser.add_argument("--table", default=None)
    parser.add_argument("--reuse", action="store_true", help="tabulate the last build's run again")
    arguments = parser.parse_args()
    tree = os.path.abspath(arguments.tree)
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    command = " ".join(["flow/gating/activity.py"] + sys.argv[1:])

    design_path = os.path.abspath(arguments.design)
    if arguments.reuse:
        records = instrument(json.load(open(f"{out}/enables.json")))
    else:
        netlist = elaborate(tree, design_path, out, arguments.threads)
        records = instrument(netlist)
        json.dump(netlist, open(f"{out}/instrumented.json", "w"))
        simulate(tree, design_path, out, records, arguments.plusargs, arguments.threads)
    records, figures = tabulate(records, out, command, commit)
    report(records, arguments.table or f"{out}/tables.rst", command, commit, figures, arguments.rows)
    print("\n".join(figures))


if __name__ == "__main__":
    main()
