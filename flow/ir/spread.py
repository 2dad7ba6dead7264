"""Static IR drop of the slice with each partition's current spread over columns of its pins."""

import argparse
import concurrent.futures
import csv
import json
import pathlib
import re
import subprocess
import sys
import tomllib


def fail(message):
    print(f"ir: FAIL: {message}")
    sys.exit(1)


def load_config(path):
    config = tomllib.loads(path.read_text())
    for include in [config.get("include")] if isinstance(config.get("include"), str) else config.get("include", []):
        included = tomllib.loads(pathlib.Path(include).read_text())
        for key, value in included.items():
            if isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = {**value, **config[key]}
            else:
                config.setdefault(key, value)
    return config


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", type=pathlib.Path, required=True)
    parser.add_argument("--run", type=pathlib.Path, required=True, help="the top's sign-off folder")
    parser.add_argument("--partition", nargs="+", required=True, help="MASTER=FOLDER of its own sign-off run")
    parser.add_argument("--rc", type=pathlib.Path, required=True, help="the platform's resistance script")
    parser.add_argument("--column-um", type=float, default=10.8)
    parser.add_argument("--feed-um", type=float, default=0.544)
    parser.add_argument("--volts", type=float, required=True, help="the supply at the power corner")
    parser.add_argument("--program", default="openroad")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    config = load_config(args.config)
    limit = config.get("limits", {}).get("ir_drop_pct")
    sources = config.get("power", {}).get("sources", {})
    macro_mw = config.get("power", {}).get("macro_mw", {})
    if limit is None or set(sources) != {"VDD", "VSS"}:
        fail(f"{args.config} gives no ir_drop_pct or no feed points for VDD and VSS")

    odb = args.run / "layout" / "final.odb"
    table = args.run / "power" / "instances.tsv"
    for path in (odb, table, args.rc):
        if not path.is_file():
            fail(f"missing {path}")

    # PARTITION POWER
    partition_mw = {}
    for entry in args.partition:
        master, folder = entry.split("=", 1)
        report = pathlib.Path(folder) / "report.json"
        if not report.is_file():
            fail(f"missing {report}")
        figures = json.loads(report.read_text()).get("figures", {})
        if "power_mw" not in figures:
            fail(f"{report} has no power_mw")
        partition_mw[master] = figures["power_mw"]

    # INSTANCE POWER
    watts = {}
    partition_instances = {}
    with table.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"] in partition_mw:
                partition_instances[row["instance"]] = partition_mw[row["cell"]] / 1000.0
                continue
            watts[row["instance"]] = float(row["total_w"]) + macro_mw.get(row["cell"], 0.0) / 1000.0
    if len(partition_instances) == 0:
        fail(f"{table} lists no instance of {', '.join(partition_mw)}")

    # RESISTANCE
    resistance = []
    for line in args.rc.read_text().splitlines():
        match = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)", line)
        if match:
            resistance += [match.group(1), match.group(2), match.group(3)]
    if not resistance:
        fail(f"{args.rc} gives no resistance")
    layers = sorted({source[0] for net in sources.values() for source in net})

    args.out.mkdir(parents=True, exist_ok=True)
    inputs = args.out / "inputs.tcl"
    with inputs.open("w") as handle:
        handle.write(f"set ir_volts {args.volts}\n")
        handle.write(f"set ir_partitions {tcl_list(partition_mw)}\n")
        handle.write(f"set ir_layers {tcl_list(layers)}\n")
        handle.write(f"set ir_resistance {tcl_list(resistance)}\n")
        handle.write("set ir_partition_watts {" + " ".join(f"{{{name}}} {value!r}" for name, value in partition_instances.items()) + "}\n")
        handle.write("set ir_watts {" + " ".join(f"{{{name}}} {value!r}" for name, value in watts.items()) + "}\n")
        handle.write("set ir_sources {")
        for net, points in sources.items():
            handle.write(f" {net} {{" + " ".join(f"{{{layer} {x} {y}}}" for layer, x, y in points) + "}")
        handle.write("}\n")

    script = pathlib.Path(__file__).with_name("spread.tcl").resolve()
    environment = {
        "IR_ODB": str(odb.resolve()), "IR_INPUTS": str(inputs.resolve()),
        "IR_COLUMN_UM": str(args.column_um), "IR_FEED_UM": str(args.feed_um),
        "IR_COLUMNS_LIB": str((args.out / "columns.lib").resolve()),
        "IR_SPLIT_ODB": str((args.out / "split.odb").resolve()),
    }

    def session(stage, net):
        log = args.out / f"{stage}{'_' + net if net else ''}.log"
        env = dict(__import__("os").environ, **environment, IR_STAGE=stage, IR_NET=net or "",
                   IR_VOLTAGES=str((args.out / f"{net}.voltage.csv").resolve()))
        if stage == "solve":
            env["IR_ODB"] = environment["IR_SPLIT_ODB"]
        command = [args.program, "-exit", "-no_splash", "-threads", str(args.threads), str(script)]
        try:
            result = subprocess.run(command, env=env, stdout=log.open("w"), stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return f"{log} timed out after {args.timeout} s"
        if result.returncode != 0:
            return f"{log} ended with {result.returncode}"
        return None

    problem = session("split", None)
    if problem:
        fail(problem)
    print("".join(line + "\n" for line in (args.out / "split.log").read_text().splitlines() if line.startswith("ir:")), end="")
    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        problems = list(pool.map(lambda net: session("solve", net), ["VDD", "VSS"]))
    for problem in problems:
        if problem:
            fail(problem)

    # JUDGE
    results = {}
    failed = False
    for net in ("VDD", "VSS"):
        text = (args.out / f"solve_{net}.log").read_text()
        percent = re.search(r"Percentage drop\s*:\s*([0-9.eE+-]+)\s*%", text)
        total = re.search(r"Total power\s*:\s*([0-9.eE+-]+)\s*W", text)
        voltages = args.out / f"{net}.voltage.csv"
        if not percent or not total or not voltages.is_file():
            fail(f"solve_{net}.log or {voltages.name} has no result")
        worst = None
        with voltages.open() as handle:
            for row in csv.DictReader(handle):
                drop = abs(float(row["Voltage"]) - (args.volts if net == "VDD" else 0.0))
                if worst is None or drop > worst[0]:
                    worst = (drop, row["Instance"], row["X location"], row["Y location"])
        if worst is None:
            fail(f"{voltages} is empty")
        value = float(percent.group(1))
        verdict = "pass" if value <= limit else "FAIL"
        failed |= value > limit
        results[net] = {"drop_pct": value, "drop_mv": worst[0] * 1000, "total_w": float(total.group(1)),
                        "worst": worst[1], "at_um": [float(worst[2]), float(worst[3])]}
        print(f"ir: {net} {value:.2f}% ({worst[0] * 1000:.1f} mV) at {worst[1]} ({worst[2]}, {worst[3]}), "
              f"limit {limit}%, {float(total.group(1)) * 1000:.1f} mW: {verdict}")
    (args.out / "summary.json").write_text(json.dumps({"limit_pct": limit, "column_um": args.column_um,
                                                       "nets": results}, indent=1) + "\n")
    if failed:
        fail("drop over the limit")
    print("ir: PASS")


if __name__ == "__main__":
    main()
