import argparse
import re
import sys

# Words of the sign-off helper that a stand-alone SDC must not hold.
HELPER = re.compile(r"/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_arrival::")
WORST = re.compile(r"^WORST (max|min) \{([^}]*)\} (\S+)$")


def session(path):
    """The worst slack of each side and path group, and the messages printed while the SDC was read."""
    worst, messages, reading, ended = {}, [], False, False
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line == "CONSTRAINTS BEGIN":
                reading = True
            elif line == "CONSTRAINTS END":
                reading, ended = False, True
            elif reading and re.search(r"\b(WARNING|ERROR|Error|Warning)\b", line):
                messages.append(line)
            found = WORST.match(line)
            if found:
                worst[(found.group(1), found.group(2))] = float(found.group(3))
    return worst, messages, ended


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--sdc", required=True, help="the written SDC")
    parser.add_argument("--flow", required=True, help="log of the session on the flow's SDC")
    parser.add_argument("--written", required=True, help="log of the session on the written SDC")
    options = parser.parse_args()
    failures = []

    print(f"CONSTRAINTS {options.name} ({options.sdc})")
    try:
        text = open(options.sdc).read()
        flow, _, flow_ended = session(options.flow)
        written, messages, written_ended = session(options.written)
    except OSError as error:
        print(f"FAIL cannot read the inputs: {error}")
        print(f"CONSTRAINTS CHECK {options.name} FAIL (1)")
        return 1

    # STAND-ALONE
    for number, line in enumerate(text.splitlines(), 1):
        if re.match(r"\s*source\b", line):
            failures.append(f"line {number} sources a file: {line.strip()}")
        elif HELPER.search(line):
            failures.append(f"line {number} names the sign-off helper: {line.strip()}")
    print(f"  {len(text.splitlines())} lines, {len(re.findall(r'-reference_pin', text))} port delays with a reference pin")

    # READ BACK
    if not written_ended:
        failures.append("the session on the written SDC did not finish reading it")
    for message in messages:
        failures.append(f"reading the written SDC: {message}")
    if not flow_ended:
        failures.append("the session on the flow's SDC did not finish reading it")

    # WORST SLACK
    if not flow or not written:
        failures.append("a session printed no worst slack")
    for key in sorted(set(flow) | set(written)):
        side, group = key
        before, after = flow.get(key), written.get(key)
        shown = " ".join("missing" if value is None else f"{value:+.4f}" for value in (before, after))
        print(f"  {'setup' if side == 'max' else 'hold':<5} {group:<14} flow SDC, written SDC: {shown} ps")
        if before is None or after is None or abs(before - after) > 0.00005:
            failures.append(f"{'setup' if side == 'max' else 'hold'} slack of {group} differs")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"CONSTRAINTS CHECK {options.name} " + ("PASS" if not failures else f"FAIL ({len(failures)})"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
