"""Group a global route congestion report by 10 um window and by net name."""
import argparse
import collections
import re
import sys

ENTRY = re.compile(
    r"violation type: (Horizontal|Vertical) congestion\n"
    r"\tsrcs: (.*)\n"
    r"\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer .*\n")


def name_group(net):
    # BUS NAMES WITHOUT INDEX
    base = re.sub(r"\[\d+\]", "", net)
    if re.fullmatch(r"_\d+_|net\d+", base):
        return "(synthesis or repair net)"
    if base.startswith("clknet"):
        return "(clock tree net)"
    return base


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--window", type=float, default=10.0)
    parser.add_argument("--top", type=int, default=8)
    options = parser.parse_args()

    text = open(options.report).read()
    entries = ENTRY.findall(text)
    headers = text.count("violation type:")
    # UNREAD ENTRIES FAIL
    if headers == 0 or len(entries) != headers:
        print(f"overflow groups: read {len(entries)} of {headers} entries in {options.report}")
        return 1

    windows = collections.Counter()
    names = collections.Counter()
    total = 0
    for kind, sources, _, _, over, x0, y0, _, _ in entries:
        over = int(over)
        total += over
        x = int(float(x0) // options.window * options.window)
        y = int(float(y0) // options.window * options.window)
        windows[(x, y, kind[0])] += over
        for net in {name_group(source[4:]) for source in sources.split() if source.startswith("net:")}:
            names[net] += 1

    print(f"entries {len(entries)}, congestion {total}")
    print("window (x, y um), direction, congestion")
    for (x, y, kind), over in windows.most_common(options.top):
        print(f"  {x}-{x + options.window:g}, {y}-{y + options.window:g}  {kind}  {over}")
    print("nets by name, entries")
    for name, count in names.most_common(options.top):
        print(f"  {name}  {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
