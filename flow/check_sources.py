"""Compare the feed points that a floorplan gives with those of a sign-off configuration."""

import argparse
import json
import pathlib
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--listed", type=pathlib.Path, required=True, help="flow/slice/sources.tcl's output")
    parser.add_argument("--config", type=pathlib.Path, required=True)
    args = parser.parse_args()

    try:
        text = args.listed.read_text()
        configured = tomllib.loads(args.config.read_text()).get("power", {}).get("sources", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"check_sources: FAIL: {error}")
        return 1
    listed = {}
    for line in text.splitlines():
        match = re.match(r"sources\.(\w+) = (\[.*\])$", line)
        if match:
            listed[match.group(1)] = json.loads(match.group(2))
    if not listed or set(listed) != set(configured):
        print(f"check_sources: FAIL: nets {sorted(listed)} listed, {sorted(configured)} configured")
        return 1

    failed = False
    for net in sorted(listed):
        def points(items):
            return {(layer, round(x, 3), round(y, 3)) for layer, x, y in items}
        missing = sorted(points(listed[net]) - points(configured[net]))
        stale = sorted(points(configured[net]) - points(listed[net]))
        for point in missing:
            print(f"  {net}: on the grid, not configured: {point}")
        for point in stale:
            print(f"  {net}: configured, on no strap: {point}")
        failed |= bool(missing or stale)
        print(f"check_sources: {net} {len(listed[net])} points on the grid, {len(configured[net])} configured")
    print("check_sources: FAIL" if failed else "check_sources: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
