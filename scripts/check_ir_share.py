#!/usr/bin/env python3
import argparse
import json
import re
import sys

# Each level keeps 1% of the supply, and the two drops add along a rail.
LEVEL_SHARE_PCT = {"lcr_tile": 1.0, "crenel_lcr": 1.0}
RAIL_TOTAL_PCT = 2.0


class Failure(Exception):
    pass


def rail_drops(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not a sign-off report: {error}")

    if report.get("early"):
        raise Failure(f"{path} is from an early run, which has no IR analysis")
    check = report.get("checks", {}).get("ir")
    if check is None:
        skipped = "ir" in report.get("not_run", [])
        raise Failure(f"{path} has no ir check{', since the run left it out' if skipped else ''}")

    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        rail = name[len("drop/"):]
        found = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if item.get("status") == "error" or not found:
            raise Failure(f"{path}: no drop was measured on {rail} ({item.get('text', '')})")
        drops[rail] = float(found.group(1))
    if not drops:
        raise Failure(f"{path}: the ir check holds no drop figure ({check.get('status')})")

    # The worst rail must agree with the run's own figure, or the items were misread.
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise Failure(f"{path}: the figure ir_drop_pct is missing")
    if abs(max(drops.values()) - figure) > 1e-3 * max(1.0, abs(figure)):
        raise Failure(f"{path}: worst rail {max(drops.values()):.4g}% differs from ir_drop_pct {figure:.4g}%")
    return report.get("name", "?"), drops


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the tile and the top, per rail, against the split.")
    parser.add_argument("--tile", default="build/signoff/lcr_tile/report.json")
    parser.add_argument("--top", default="build/signoff/crenel_lcr/report.json")
    arguments = parser.parse_args()

    try:
        levels = {"lcr_tile": rail_drops(arguments.tile), "crenel_lcr": rail_drops(arguments.top)}
    except Failure as failure:
        print(f"IR SHARE FAIL: {failure}")
        return 1

    failures = []
    for level, (name, drops) in levels.items():
        for rail, drop in sorted(drops.items()):
            verdict = "ok" if drop <= LEVEL_SHARE_PCT[level] else "OVER"
            print(f"{level:<11} ({name}) {rail:<6} {drop:7.4f} %  share {LEVEL_SHARE_PCT[level]:.2f} %  {verdict}")
            if verdict != "ok":
                failures.append(f"{level} {rail} drops {drop:.4g}%, over its share of {LEVEL_SHARE_PCT[level]}%")

    # RAIL TOTALS
    tile_drops, top_drops = levels["lcr_tile"][1], levels["crenel_lcr"][1]
    if tile_drops.keys() != top_drops.keys():
        failures.append(f"the levels' rails differ: tile {sorted(tile_drops)}, top {sorted(top_drops)}")
    for rail in sorted(tile_drops.keys() & top_drops.keys()):
        total = tile_drops[rail] + top_drops[rail]
        verdict = "ok" if total <= RAIL_TOTAL_PCT else "OVER"
        print(f"total       {rail:<6} {total:7.4f} %  limit {RAIL_TOTAL_PCT:.2f} %  {verdict}")
        if verdict != "ok":
            failures.append(f"{rail} drops {total:.4g}% over both levels, over {RAIL_TOTAL_PCT}%")

    for failure in failures:
        print(f"IR SHARE FAIL: {failure}")
    if not failures:
        print("IR SHARE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
