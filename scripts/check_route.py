#!/usr/bin/env python3
# routed layout gate
import argparse
import re
import sys
from pathlib import Path

TIMING = re.compile(r"^final (\w+)_(\w+) (\S+) (setup|hold): WNS (-?[0-9.]+) ps, TNS (-?[0-9.]+) ps, (\d+) failing endpoints$")

# Every scene of the layout (flow settings, timing_scenes) must give its worst setup and hold slack over
# every path group, the line of group "all"; each path group of the timer has a line of its own as well.
SCENES = ["func_slow", "func_typical", "func_fast", "shift_slow", "shift_fast"]


# read the project's own rows of the pending list
def pending_keys(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", type=Path, required=True)
    parser.add_argument("--log", type=Path, required=True)
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()
    listed = pending_keys(args.pending)
    misses = []

    # read the timing summary of every scene
    timing = args.reports / "final_timing.txt"
    if not timing.exists():
        print(f"route check: {timing} is missing")
        return 1
    scenes = 0
    whole = set()
    for line in timing.read_text().splitlines():
        if not line.strip():
            continue
        match = TIMING.match(line)
        if not match:
            print(f"route check: unparsed line in {timing}: {line}")
            return 1
        scenes += 1
        mode, corner, group, kind, wns = match.group(1), match.group(2), match.group(3), match.group(4), float(match.group(5))
        if group == "all":
            whole.add((f"{mode}_{corner}", kind))
        if wns < 0:
            misses.append(("route_slack", f"{kind} {mode}_{corner} {group}: WNS {wns} ps"))
    if scenes == 0:
        print(f"route check: no timing lines in {timing}")
        return 1
    absent = [f"{scene} {kind}" for scene in SCENES for kind in ("setup", "hold") if (scene, kind) not in whole]
    if absent:
        print(f"route check: no line over every path group for {', '.join(absent)} in {timing}")
        return 1
    print(f"route check: {scenes} timing lines read")

    # count the router's markers
    drc = args.reports / "final_drc.rpt"
    if not drc.exists():
        print(f"route check: {drc} is missing")
        return 1
    markers = drc.read_text().count("violation type")
    print(f"route check: {markers} router markers")
    if markers:
        misses.append(("route_drc", f"{markers} router markers in {drc}"))

    # read the antenna count of the final stage
    log = args.log.read_text() if args.log.exists() else ""
    antenna = re.search(r"^final antennas: (\d+) nets$", log, re.M)
    if not antenna:
        print(f"route check: no antenna count in {args.log}")
        return 1
    print(f"route check: {antenna.group(1)} nets break antenna rules")
    if int(antenna.group(1)):
        misses.append(("route_antenna", f"{antenna.group(1)} nets break antenna rules"))

    # judge each miss against the pending list
    failed = False
    for key, text in misses:
        if key in listed:
            print(f"route check: pending {key}: {text}")
        else:
            print(f"route check: FAIL {key}: {text}")
            failed = True
    print("route check: " + ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
