#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

SPACING = 13                 # cycles a search sample takes the tile at five lanes
ROUND_TRIP = 6               # issue to push 3 cycles, pop to the next issue 3 cycles

MIN_CHECKED = 50             # pairs with gap >= ROUND_TRIP, where the RTL assertion checks
MIN_EXACT = 5                # pairs with gap == ROUND_TRIP
MIN_STRETCHED = 5            # pairs with gap < ROUND_TRIP and a spacing above SPACING

PATTERNS = {
    "header": re.compile(r"PROBE spacing (\d+)$"),
    "pair": re.compile(r"PAIR cycle (\d+) gap (\d+) spacing (\d+) late (-?\d+)$"),
    "probe_end": re.compile(r"PROBE end: (\d+) cycles, (\d+) issues, (\d+) pairs$"),
    "table": re.compile(r"table: (\d+) chips in 8 groups$"),
    "run": re.compile(r"run (\d+): bursts (\d+)%, (\d+) samples processed, queue peak (\d+), "
                      r"RESULT 0x([0-9a-f]{8})$"),
    "pass": re.compile(r"BENCH PASS$"),
    "fail": re.compile(r"BENCH FAIL (.*)$"),
}


def expected_spacing(gap):
    return SPACING + max(0, ROUND_TRIP - gap)


def parse(log):
    found = {name: [] for name in PATTERNS}
    unparsed = []
    with open(log) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            for name, pattern in PATTERNS.items():
                match = pattern.match(text)
                if match:
                    found[name].append(match.groups())
                    break
            else:
                unparsed.append((number, text))
    return found, unparsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="the simulator's standard output")
    parser.add_argument("--sim-status", type=int, required=True, help="the simulator's exit status")
    parser.add_argument("--sim-errors", help="the simulator's standard error, shown when it failed")
    args = parser.parse_args()

    problems = []
    if args.sim_status != 0:
        problems.append(f"the simulation exited with status {args.sim_status}")
        if args.sim_errors:
            with open(args.sim_errors) as handle:
                for line in handle.read().splitlines()[-10:]:
                    print(f"  stderr: {line}")

    found, unparsed = parse(args.log)
    for number, text in unparsed[:10]:
        print(f"unparsed line {number}: {text}")
    if unparsed:
        problems.append(f"{len(unparsed)} unparsed lines")

    # SECTIONS
    for name, what in (("header", "the probe's header"), ("probe_end", "the probe's end line"),
                       ("table", "the table load"), ("run", "the run lines"), ("pass", "BENCH PASS")):
        if not found[name]:
            problems.append(f"{what} missing")
    for (what,) in found["fail"]:
        problems.append(f"bench: {what}")
    if found["header"] and int(found["header"][0][0]) != SPACING:
        problems.append(f"the RTL's SPACING is {found['header'][0][0]}, the check expects {SPACING}")

    # RELATION
    pairs = [tuple(int(value) for value in groups) for groups in found["pair"]]
    if found["probe_end"] and int(found["probe_end"][0][2]) != len(pairs):
        problems.append(f"the probe counted {found['probe_end'][0][2]} pairs, the log holds {len(pairs)}")
    wrong = [pair for pair in pairs
             if pair[2] != expected_spacing(pair[1]) or pair[3] != ROUND_TRIP - pair[1]]
    for cycle, gap, spacing, late in wrong[:10]:
        print(f"cycle {cycle}: gap {gap}, spacing {spacing} (expected {expected_spacing(gap)}), "
              f"late {late} (expected {ROUND_TRIP - gap})")
    if wrong:
        problems.append(f"{len(wrong)} of {len(pairs)} pairs break spacing = {SPACING} + "
                        f"max(0, {ROUND_TRIP} - gap)")

    # REACH
    checked = sum(1 for _, gap, _, _ in pairs if gap >= ROUND_TRIP)
    exact = sum(1 for _, gap, _, _ in pairs if gap == ROUND_TRIP)
    stretched = sum(1 for _, gap, spacing, _ in pairs if gap < ROUND_TRIP and spacing != SPACING)
    seen = Counter((gap, spacing) for _, gap, spacing, _ in pairs if gap <= ROUND_TRIP)
    for (gap, spacing), count in sorted(seen.items()):
        print(f"gap {gap}: spacing {spacing} in {count} pairs")
    print(f"{len(pairs)} pairs: {checked} with gap >= {ROUND_TRIP} (at least {MIN_CHECKED}), "
          f"{exact} with gap {ROUND_TRIP} (at least {MIN_EXACT}), "
          f"{stretched} with gap below {ROUND_TRIP} and spacing above {SPACING} (at least {MIN_STRETCHED})")
    for count, least, what in ((checked, MIN_CHECKED, "checked"), (exact, MIN_EXACT, "exact"),
                               (stretched, MIN_STRETCHED, "stretched")):
        if count < least:
            problems.append(f"only {count} {what} pairs, at least {least} needed")

    for problem in problems:
        print(f"FAIL {problem}")
    if not problems:
        print("pass: every pair keeps the spacing and no assertion fired")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
