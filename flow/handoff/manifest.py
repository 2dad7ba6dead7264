import argparse
import hashlib
import json
import subprocess
import sys
from datetime import datetime, timezone
from pathlib import Path


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout


def figure(figures, name, scale=1.0, form="{:.2f}"):
    value = figures.get(name)
    return "missing" if value is None else form.format(value * scale)


# SIGN-OFF RUN
# A level's views are signed off only where its run says PASS and the run read this very layout:
# the run's report keeps the checksum of every input that it read.
def run_record(folder, layout):
    report = Path(folder) / "report.json"
    if not report.is_file():
        return [f"  sign-off run {folder}: no report.json"], False
    data = json.loads(report.read_text())
    figures = data.get("figures", {})
    verdict = data.get("verdict", "missing")
    lines = [
        f"  sign-off run {folder} (report.json sha256 {checksum(report)})",
        f"  verdict SIGNOFF {verdict}, release {str(data.get('release')).lower()}, "
        f"not run {', '.join(data.get('not_run', [])) or 'none'}",
        f"  setup slack {figure(figures, 'setup_slack_ns', 1000, '{:+.1f}')} ps, "
        f"hold slack {figure(figures, 'hold_slack_ns', 1000, '{:+.1f}')} ps, "
        f"IR drop {figure(figures, 'ir_drop_pct')} %, DRC {figure(figures, 'drc_violations', form='{:.0f}')}, "
        f"utilisation {figure(figures, 'utilisation_pct', form='{:.1f}')} %",
    ]
    unpassed = [f"{name} {check.get('status')}" for name, check in data.get("checks", {}).items()
                if check.get("status") not in ("pass", "n/a")]
    lines.append(f"  checks not passed: {', '.join(unpassed) or 'none'}")
    same = True
    inputs = data.get("inputs", {})
    for path, source in layout:
        recorded = inputs.get(source)
        if recorded is None:
            lines.append(f"  {path.name}: {source} is not among the run's inputs")
            same = False
        elif recorded != checksum(path):
            lines.append(f"  {path.name}: differs from the {source} that the run read")
            same = False
        else:
            lines.append(f"  {path.name}: the {source} that the run read")
    return lines, verdict == "PASS" and same


# PARASITICS
# Each corner's SPEF is a copy of the run's own extraction.
def parasitics_record(folder, module, run):
    lines, same = [], True
    for view, corner in (("slow", "SS"), ("typical", "TT"), ("fast", "FF")):
        copy, source = folder / f"{module}_{view}.spef", Path(run) / "parasitics" / f"{corner}.spef"
        if not copy.is_file() or not source.is_file():
            lines.append(f"  {copy.name}: {'missing' if not copy.is_file() else 'no ' + str(source)}")
            same = False
        elif checksum(copy) != checksum(source):
            lines.append(f"  {copy.name}: differs from {source}")
            same = False
        else:
            lines.append(f"  {copy.name}: the sign-off run's parasitics/{corner}.spef")
    return lines, same


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--stepping", required=True)
    parser.add_argument("--level", nargs=5, action="append", required=True,
                        metavar=("LEVEL", "MODULE", "RUN", "DEF", "GDS"))
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
    state = "clean" if not changed else f"not clean, {len(changed)} tracked files changed"
    lines = [
        f"HAND-OFF STEPPING {options.stepping}",
        f"commit {commit} ({state})",
        f"written {datetime.now(timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}",
        "",
    ]
    failed = False
    for level, module, run, def_file, gds_file in options.level:
        folder = Path(options.folder) / level
        files = sorted(path for path in folder.iterdir() if path.is_file())
        record, signed = run_record(run, [(folder / f"{module}.def", def_file), (folder / f"{module}.gds", gds_file)])
        parasitics, copied = parasitics_record(folder, module, run)
        record.extend(parasitics)
        signed &= copied
        failed |= not Path(run, "report.json").is_file() or not copied
        lines.append(f"LEVEL {level} MODULE {module} STEPPING {options.stepping}")
        lines.extend(record)
        lines.append(f"  views signed off: {'yes' if signed else 'no'}")
        lines.append(f"  {'file':<28} {'bytes':>12}  {'sha256':<64}  signed off")
        for path in files:
            lines.append(f"  {path.name:<28} {path.stat().st_size:>12}  {checksum(path)}  "
                         f"{'yes' if signed else 'no'}")
        lines.append("")

    Path(options.out).write_text("\n".join(lines))
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
