#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

COMMENT = re.compile(r"comment:\s*capacity:(\d+)\s+usage:(\d+)\s+congestion:(\d+)")


class Failure(Exception):
    pass


# The router's congestion figure counts the excess of each layer on the edge. Usage minus capacity of
# the whole edge nets one layer's excess against another layer's free tracks, so it can read zero or
# less on an edge that is over, and it is only used to check the line.
def overflow(path):
    edges = 0
    tracks = 0
    open_marker = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if text.startswith("violation type:"):
            if open_marker is not None:
                raise Failure(f"{path}:{open_marker}: marker without a comment line")
            open_marker = number
        elif text.startswith("comment:"):
            found = COMMENT.fullmatch(text)
            if not found:
                raise Failure(f"{path}:{number}: unreadable marker line: {text}")
            if open_marker is None:
                raise Failure(f"{path}:{number}: comment line outside a marker")
            capacity, usage, congestion = map(int, found.groups())
            if congestion < usage - capacity:
                raise Failure(f"{path}:{number}: congestion {congestion} is less than usage over capacity "
                              f"({usage} - {capacity})")
            open_marker = None
            if congestion:
                edges += 1
                tracks += congestion
    if open_marker is not None:
        raise Failure(f"{path}:{open_marker}: marker without a comment line")
    return edges, tracks


def main():
    parser = argparse.ArgumentParser(description="Gcell edges and tracks over capacity in a global-route "
                                                 "congestion report, against a bound in tracks.")
    parser.add_argument("report", type=Path)
    parser.add_argument("--max-tracks", type=int, required=True,
                        help="most tracks over capacity that still pass")
    parser.add_argument("--absent-ok", action="store_true",
                        help="a missing or empty report passes, since the router writes none without overflow")
    arguments = parser.parse_args()
    if arguments.max_tracks < 0:
        parser.error("--max-tracks must not be negative")
    bound = f"bound {arguments.max_tracks} tracks"

    # The router writes a report only where an edge is over capacity, so an empty one is read as none.
    report = arguments.report
    if not report.is_file() or report.stat().st_size == 0:
        state = "is empty" if report.is_file() else "is missing"
        if arguments.absent_ok:
            print(f"ROUTE OVERFLOW PASS: {report} {state}, so no gcell edge is over capacity ({bound})")
            return 0
        print(f"ROUTE OVERFLOW FAIL: {report} {state} ({bound})")
        return 1

    try:
        edges, tracks = overflow(report)
    except (Failure, OSError, UnicodeDecodeError) as failure:
        print(f"ROUTE OVERFLOW FAIL: {failure}")
        return 1

    verdict = "PASS" if tracks <= arguments.max_tracks else "FAIL"
    print(f"ROUTE OVERFLOW {verdict}: {edges} gcell edges over capacity by {tracks} tracks ({bound}) in {report}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
