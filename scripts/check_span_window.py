#!/usr/bin/env python3
"""Checks that the power window of each configuration covers the workload's span."""

import argparse
import re
import sys
import tomllib


def span_times(log):
    times = {}
    for line in open(log):
        match = re.match(r"SPAN (first|last)_sample_ns (\d+)$", line.strip())
        if match:
            times[match.group(1)] = int(match.group(2))
    if set(times) != {"first", "last"}:
        sys.exit(f"{log}: the span's first and last sample times are missing")
    return times["first"], times["last"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="the workload run's log with the span probe's lines")
    parser.add_argument("configs", nargs="+", help="sign-off configurations with a [power] window")
    args = parser.parse_args()

    first, last = span_times(args.log)
    failed = False
    for path in args.configs:
        with open(path, "rb") as handle:
            power = tomllib.load(handle).get("power", {})
        if "from_ns" not in power or "to_ns" not in power:
            print(f"FAIL {path}: no [power] window")
            failed = True
            continue
        start, end = power["from_ns"], power["to_ns"]
        verdict = "pass" if start <= first and last <= end else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {path}: window {start} to {end} ns, span {first} to {last} ns")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
