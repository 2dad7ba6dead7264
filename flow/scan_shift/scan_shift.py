import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CELL_SUFFIX, NetlistError, model_blocks, parse_netlist, platform_model_files, read_model_ports

HERE = os.path.dirname(os.path.abspath(__file__))
SEQUENTIAL_MODELS = os.path.join(HERE, "sequential.v")
MACRO_MODELS = os.path.join(HERE, "..", "..", "rtl", "models")

# Flops allowed off the chains: the reset synchronizers, whose asynchronous clear has no scan twin
EXCEPTIONS = [r"^u_reset_sync_\w+\.stage[12]\$"]

# A chain that ends on a synchronizer's first stage lets a metastable value reach scan_out, and the
# crossing check fails it
FIRST_STAGE_NAMES = r"(^|\.)u_(reset_)?sync\w*\.stage1\$"

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="level netlist, placed or routed")
parser.add_argument("--partition", action="append", default=[], help="netlist of a hardened partition")
parser.add_argument("--out", required=True, help="work folder")
parser.add_argument("--exception", action="append", default=[], help="regular expression of flops allowed off the chains")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--compile-timeout", type=int, default=900)
parser.add_argument("--run-timeout", type=int, default=300)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)
findings = []


def fail(text):
    findings.append(text)
    print("FAIL  " + text)


def good(text):
    print("ok    " + text)


# NETLISTS AND MODELS
# The netlists are copied first, so that a flow writing them meanwhile cannot mix two versions.
started = time.time()
copies = []
for number, path in enumerate(args.partition + [args.netlist]):
    copy = os.path.join(args.out, "netlist%d.v" % number)
    try:
        shutil.copyfile(path, copy)
    except OSError as error:
        print("FAIL  %s" % error)
        sys.exit(1)
    digest = hashlib.md5(open(copy, "rb").read()).hexdigest()[:12]
    print("      %s, written %s, md5 %s" % (path, time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(os.path.getmtime(path))), digest))
    copies.append(copy)
partition_copies, netlist_copy = copies[:-1], copies[-1]
try:
    modules = {}
    for path in copies:
        modules.update(parse_netlist(path))
except NetlistError as error:
    print("FAIL  %s" % error)
    sys.exit(1)
top = [name for name, module in modules.items() if module.path == netlist_copy][-1]

macro_files = sorted(os.path.join(MACRO_MODELS, name) for name in os.listdir(MACRO_MODELS) if name.endswith(".v"))
cell_files = platform_model_files()
model_ports = read_model_ports(cell_files + [SEQUENTIAL_MODELS] + macro_files)
macro_names = set(read_model_ports(macro_files))


def pins_of(master):
    # {pin: (direction, msb, lsb)}
    if master in modules:
        return {name: (direction, msb if msb is not None else 0, lsb if lsb is not None else 0)
                for name, direction, msb, lsb in modules[master].ports}
    base = CELL_SUFFIX.sub("_ASAP7_75t_R", master)
    if base not in model_ports:
        raise NetlistError("no simulation model for %s" % master)
    return {name: (direction, msb if msb is not None else width - 1, lsb if lsb is not None else 0)
            for name, (direction, width, msb, lsb) in model_ports[base].items()}


class Connectivity:
    def __init__(self, module):
        self.module = module
        self.drivers = {}
        self.loads = {}
        self.pin_net = {}
        for name, direction, msb, lsb in module.ports:
            for bit in bits_of_port(name, msb, lsb):
                side = self.drivers if direction == "input" else self.loads
                side.setdefault(bit, []).append(("PORT", bit))
        for inst, (master, pins) in module.instances.items():
            directions = pins_of(master)
            for pin, bits in pins.items():
                if pin not in directions:
                    raise NetlistError("%s has no pin %s" % (master, pin))
                direction, msb, lsb = directions[pin]
                step = -1 if msb >= lsb else 1
                indexes = list(range(msb, lsb + step, step))
                if len(indexes) != len(bits):
                    raise NetlistError("%s.%s connects %d bits to %d" % (inst, pin, len(bits), len(indexes)))
                for index, bit in zip(indexes, bits):
                    key = (inst, pin, index)
                    self.pin_net[key] = bit
                    side = self.loads if direction == "input" else self.drivers
                    side.setdefault(bit, []).append(key)

    def master(self, inst):
        return self.module.instances[inst][0]

    def net(self, inst, pin, index=0):
        return self.pin_net.get((inst, pin, index))


def bits_of_port(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


def clock_root(connect, net):
    for _ in range(64):
        drivers = connect.drivers.get(net, [])
        if len(drivers) != 1:
            return "undriven" if not drivers else "several drivers"
        driver = drivers[0]
        if driver[0] == "PORT":
            return driver[1]
        master = connect.master(driver[0])
        if BUFFER.match(master) or INVERTER.match(master):
            net = connect.net(driver[0], "A")
        elif CLOCK_GATE.match(master):
            net = connect.net(driver[0], "CLK")
        else:
            return "driven by " + master
    return "too deep"


def forward(connect, net):
    # chain elements reached from a net through buffers and inverters, with the inversion on the way
    found, stack, seen = [], [(net, 0)], set()
    while stack:
        current, inverted = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for load in connect.loads.get(current, []):
            if load[0] == "PORT":
                if load[1].startswith("scan_out["):
                    found.append(("port", load[1], inverted))
                continue
            inst, pin, index = load
            master = connect.master(inst)
            if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = connect.net(inst, "Y")
                if output:
                    stack.append((output, inverted ^ bool(INVERTER.match(master))))
            elif pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", inst, inverted))
            elif pin == "scan_in" and master in modules:
                found.append(("partition", (inst, index), inverted))
    return found


def first_stage(connect, flop, domains):
    # The flop carries a synchronizer's first-stage name, or loads another clock domain's flop at
    # every edge. A flop that holds its value (its own output in its input cone) loads held data
    # under a synchronized enable, and is no synchronizer.
    stack, seen, foreign, holds = [connect.net(flop, "D")], set(), None, False
    while stack and len(seen) < 200000:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for driver in connect.drivers.get(net, []):
            if driver[0] == "PORT":
                continue
            inst = driver[0]
            master = connect.master(inst)
            pins = connect.module.instances[inst][1]
            if FLOP.match(master):
                holds = holds or inst == flop
                if domains.get(inst) != domains.get(flop):
                    foreign = foreign or inst
            elif master not in modules and master not in macro_names:
                for pin in pins:
                    if pins_of(master)[pin][0] == "input":
                        stack.append(connect.net(inst, pin))
    if foreign and not holds:
        return "its input from %s on %s at every edge" % (foreign, domains.get(foreign))
    if re.search(FIRST_STAGE_NAMES, flop):
        return "its name"
    return None


analyses = {}


def analyse(name, level_findings):
    # chains of one module: list of dicts, and the module's flops off every chain
    if name in analyses:
        return analyses[name]
    module = modules[name]
    connect = Connectivity(module)
    flops = {inst for inst, (master, _) in module.instances.items() if FLOP.match(master)}
    domains = {inst: clock_root(connect, connect.net(inst, "CLK")) for inst in flops}
    scan_ports = [port for port in module.ports if port[0] == "scan_in"]
    if not scan_ports:
        level_findings.append("%s has no scan_in port" % name)
        module.summary = {"flops": len(flops), "off": sorted(flops), "excused": 0, "unused": []}
        analyses[name] = ([], connect)
        return analyses[name]
    _, _, msb, lsb = scan_ports[0]
    chain_ids = sorted(int(bit[8:-1]) for bit in bits_of_port("scan_in", msb, lsb))
    chains = []
    visited = set()
    used_segments = set()
    for chain in chain_ids:
        record = {"chain": chain, "length": 0, "own": 0, "invert": 0, "domains": set(), "segments": [],
                  "last": None, "ended": False, "problem": None}
        net, inverted = "scan_in[%d]" % chain, 0
        while True:
            found = forward(connect, net)
            if len(found) != 1:
                if not found:
                    record["problem"] = "stops after %d flops at net %s" % (record["length"], net)
                else:
                    record["problem"] = "forks after %d flops at net %s into %s" % (
                        record["length"], net, ", ".join(str(item[1]) for item in found[:4]))
                break
            kind, element, flipped = found[0]
            inverted ^= flipped
            if kind == "port":
                if element != "scan_out[%d]" % chain:
                    record["problem"] = "ends at %s" % element
                else:
                    record["ended"] = True
                break
            if kind == "flop":
                if element in visited:
                    record["problem"] = "returns to %s" % element
                    break
                visited.add(element)
                record["length"] += 1
                record["own"] += 1
                record["domains"].add(domains[element])
                record["last"] = element
                inverted ^= 1
                net = connect.net(element, "QN")
                continue
            inst, index = element
            if element in used_segments:
                record["problem"] = "returns to %s chain %d" % element
                break
            used_segments.add(element)
            sub_chains, _ = analyse(connect.master(inst), level_findings)
            sub = [item for item in sub_chains if item["chain"] == index]
            if not sub or sub[0]["problem"]:
                record["problem"] = "passes %s chain %d, which is broken" % element
                break
            sub = sub[0]
            # a partition's domain is its clock port, traced on from the pin
            for domain in sub["domains"]:
                pin_net = connect.net(inst, domain)
                record["domains"].add(clock_root(connect, pin_net) if pin_net else "%s.%s" % (inst, domain))
            record["length"] += sub["length"]
            inverted ^= sub["invert"]
            record["segments"].append("%s[%d] %d" % (inst, index, sub["length"]))
            record["last"] = "%s chain %d" % element
            net = connect.net(inst, "scan_out", index)
        record["invert"] = inverted
        if record["ended"] and record["last"] in flops:
            reason = first_stage(connect, record["last"], domains)
            if reason:
                record["problem"] = "ends on %s, a synchronizer's first stage by %s" % (record["last"], reason)
        if record["length"] == 0 and not record["problem"]:
            record["problem"] = "holds no flop"
        if len(record["domains"]) > 1 and not record["problem"]:
            record["problem"] = "mixes clock domains %s" % " ".join(sorted(record["domains"]))
        chains.append(record)

    # flops and partition chains off every chain
    exceptions = EXCEPTIONS + args.exception
    off = sorted(inst for inst in flops - visited if not any(re.search(pattern, inst) for pattern in exceptions))
    excused = len(flops - visited) - len(off)
    partition_chains = set()
    for inst, (master, _) in module.instances.items():
        if master in modules:
            sub_chains, _ = analyse(master, level_findings)
            partition_chains |= {(inst, item["chain"]) for item in sub_chains}
    unused = sorted(partition_chains - used_segments)
    analyses[name] = (chains, connect)
    module.summary = {"flops": len(flops), "off": off, "excused": excused, "unused": unused}
    return analyses[name]


# STRUCTURE
level_findings = []
try:
    chains, connect = analyse(top, level_findings)
except NetlistError as error:
    print("FAIL  %s" % error)
    sys.exit(1)
for text in level_findings:
    fail(text)
for name in [top] + [name for name in modules if name != top and name in analyses]:
    summary = modules[name].summary
    if name != top:
        for item in analyses[name][0]:
            if item["problem"]:
                fail("%s chain %d %s" % (name, item["chain"], item["problem"]))
    (good if not summary["off"] else fail)("%s: %d flops, %d off the chains as listed exceptions, %d off the chains%s" % (
        name, summary["flops"], summary["excused"], len(summary["off"]),
        (" (such as %s)" % ", ".join(summary["off"][:3])) if summary["off"] else ""))
    if summary["unused"]:
        fail("%s: partition chains on no chain: %s" % (name, ", ".join("%s[%d]" % item for item in summary["unused"])))
for item in chains:
    text = "chain %d: %d flops (%d in %s)%s, %s, %s at scan_out" % (
        item["chain"], item["length"], item["own"], top,
        "".join(", " + segment for segment in item["segments"]),
        "/".join(sorted(item["domains"])) or "no clock", "inverted" if item["invert"] else "true")
    if item["problem"]:
        fail(text + ": " + item["problem"])
    else:
        good(text)
lengths = [item["length"] for item in chains if not item["problem"]]
if lengths:
    print("      lengths %d to %d, longest over shortest %.2f" % (min(lengths), max(lengths), max(lengths) / max(min(lengths), 1)))
    for domain in sorted({domain for item in chains for domain in item["domains"]}):
        group = [item["length"] for item in chains if item["domains"] == {domain} and not item["problem"]]
        if group:
            print("      %s: %d chains, %d to %d flops" % (domain, len(group), min(group), max(group)))
print("      structure read in %.0f s" % (time.time() - started))
if findings:
    print("scan_shift %s: FAIL, %d findings before simulation" % (top, len(findings)))
    sys.exit(1)

# SIMULATION MODELS
masters = set()
for module in modules.values():
    masters |= {master for master, _ in module.instances.values()}
blocks = model_blocks(cell_files)
blocks.update(model_blocks([SEQUENTIAL_MODELS]))
cells = []
for master in sorted(masters):
    if master in modules or master in macro_names:
        continue
    base = CELL_SUFFIX.sub("_ASAP7_75t_R", master)
    if base not in blocks:
        fail("no simulation model for %s" % master)
        continue
    cells.append(re.sub(r"^(\s*module\s+)\w+", r"\g<1>" + master, blocks[base], count=1))
if findings:
    sys.exit(1)
cells_file = os.path.join(args.out, "cells.v")
with open(cells_file, "w") as output:
    output.write("// Generated by flow/scan_shift/scan_shift.py from the kit's models and sequential.v\n")
    output.write("`timescale 1ns/10ps\n")
    output.write("\n".join(cells) + "\n")

# HARNESS
cycles = 2 * max(lengths) + 64
clocks = sorted({domain for item in chains for domain in item["domains"]})
inputs, outputs = {}, []
for name, direction, msb, lsb in modules[top].ports:
    width = abs(msb - lsb) + 1 if msb is not None else 1
    if direction == "input":
        inputs[name] = width
    else:
        outputs.append(name)
count = len(chains)
connections = []
for name, width in inputs.items():
    if name in clocks:
        value = "clock"
    elif name == "scan_in":
        value = "scan_in"
    elif name == "scan_en" or name.endswith("rst_n"):
        value = "%d'b%s" % (width, "1" * width)
    else:
        value = "'0"
    connections.append("    .%s(%s)" % (name, value))
for name in outputs:
    connections.append("    .%s(%s)" % (name, "scan_out" if name == "scan_out" else ""))
harness = os.path.join(args.out, "scan_shift_tb.sv")
with open(harness, "w") as output:
    output.write("""// Generated by flow/scan_shift/scan_shift.py for %(top)s.
`timescale 1ns/10ps
module scan_shift_tb;

  localparam int CHAINS = %(count)d;
  localparam int CYCLES = %(cycles)d;
  localparam int LENGTH [CHAINS] = '{%(lengths)s};
  localparam bit [CHAINS-1:0] INVERT = %(count)d'b%(invert)s;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] applied [CYCLES];
  int compared [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int total_wrong;

  %(top)s u_dut (
%(connections)s
  );

  // every clock at 100 MHz, in phase
  always #5 clock = ~clock;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);

      // CHECK
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (applied[cycle - LENGTH[chain]][chain] ^ INVERT[chain])) begin
            if (wrong[chain] == 0) first_wrong[chain] = cycle;
            wrong[chain]++;
          end
        end
      end

      // SHIFT IN
      applied[cycle] = CHAINS'($urandom());
      scan_in = applied[cycle];
    end

    total_wrong = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %%0d: %%0d bits compared after %%0d cycles, %%0d wrong, first wrong at cycle %%0d",
               chain, compared[chain], LENGTH[chain], wrong[chain], first_wrong[chain]);
      total_wrong += wrong[chain];
    end
    if (total_wrong != 0) $fatal(1, "scan shift: %%0d wrong bits", total_wrong);
    $display("scan shift: every bit arrived");
    $finish;
  end

endmodule
""" % {"top": top, "count": count, "cycles": cycles,
       "lengths": ", ".join(str(item["length"]) for item in chains),
       "invert": "".join(str(item["invert"]) for item in reversed(chains)),
       "connections": ",\n".join(connections)})

# COMPILE AND RUN
used_macros = sorted(masters & macro_names)
macro_sources = [path for path in macro_files if os.path.basename(path)[:-2] in used_macros]
sources = [harness, cells_file] + macro_sources + partition_copies + [netlist_copy]
build = os.path.join(args.out, "obj")
command = ["verilator", "--binary", "--timing", "--x-initial", "unique", "--x-assign", "unique",
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb",
           "--Mdir", build, "-j", str(args.threads), "-o", "scan_shift"] + sources
started = time.time()
with open(os.path.join(args.out, "compile.log"), "w") as log:
    try:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.compile_timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail("simulator build did not finish: %s" % error)
        sys.exit(1)
if result.returncode:
    fail("simulator build failed, see %s" % os.path.join(args.out, "compile.log"))
    sys.exit(1)
print("      simulator built in %.0f s" % (time.time() - started))

started = time.time()
run = [os.path.join(build, "scan_shift"), "+verilator+seed+%d" % args.seed, "+verilator+rand+reset+2"]
try:
    result = subprocess.run(run, capture_output=True, text=True, timeout=args.run_timeout)
except (OSError, subprocess.TimeoutExpired) as error:
    fail("simulation did not finish: %s" % error)
    sys.exit(1)
with open(os.path.join(args.out, "run.log"), "w") as log:
    log.write(result.stdout + result.stderr)
reports = dict((int(chain), (int(compared), int(wrong))) for chain, compared, wrong in
               re.findall(r"^chain (\d+): (\d+) bits compared after \d+ cycles, (\d+) wrong", result.stdout, re.M))
for item in chains:
    compared, wrong = reports.get(item["chain"], (0, -1))
    expected = cycles - item["length"]
    text = "chain %d shifted %d bits through %d flops, %d wrong" % (item["chain"], compared, item["length"], wrong)
    (good if wrong == 0 and compared == expected else fail)(text)
if result.returncode or "every bit arrived" not in result.stdout:
    fail("simulation ended with code %d" % result.returncode)
print("      %d cycles at 10 ns simulated in %.0f s, seed %d" % (cycles, time.time() - started, args.seed))
print("scan_shift %s: %s" % (top, "FAIL, %d findings" % len(findings) if findings else "PASS"))
sys.exit(1 if findings else 0)
