#!/usr/bin/env python3
"""Writes copies of the sign-off configurations whose power counts the whole workload run."""

import argparse
import json
import re
import sys
from pathlib import Path


def strip_window(text, path):
    """The configuration's text without the span window and the power goal."""
    lines = text.splitlines()
    kept = []
    skipping = False
    found = False
    for line in lines:
        if re.match(r"^\[power\]\s*$", line):
            skipping = True
            found = True
            continue
        if re.match(r"^\[\[goal\]\]\s*$", line):
            kept.append(line)
            skipping = False
            continue
        if skipping and re.match(r"^\[", line):
            skipping = False
        if skipping and re.match(r"^(from_ns|to_ns)\s*=", line):
            continue
        if skipping and line.strip() and not line.strip().startswith("#"):
            sys.exit(f"{path}: unexpected setting under [power]: {line.strip()}")
        if not skipping:
            kept.append(line)
    text = "\n".join(kept) + "\n"
    # the power goal has no meaning for the whole run
    text = re.sub(r'\[\[goal\]\]\nfigure = "power_mw"\nmax = [\d.]+\n', "", text)
    return text, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="a level's sign-off configuration")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("--block-report", nargs=2, metavar=("BLOCK", "REPORT"),
                        help="a hardened block and its whole-run report.json, counted with macro_mw")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    config = Path(args.config)
    text = config.read_text()
    windows = 0

    # INCLUDED FILES
    # Locked limits are kept as they are; the project's own included settings are copied without the window.
    def copy_include(match):
        nonlocal windows
        names = re.findall(r'"([^"]+)"', match.group(0))
        paths = []
        for name in names:
            if name.endswith(".limits.toml"):
                paths.append(name)
                continue
            stripped, found = strip_window(Path(name).read_text(), name)
            windows += found
            copy = out / Path(name).name
            copy.write_text(stripped)
            paths.append(str(copy))
        return "include = [" + ", ".join(f'"{path}"' for path in paths) + "]"

    text = re.sub(r"^include = .*$", copy_include, text, count=1, flags=re.M)
    text, found = strip_window(text, config)
    windows += found
    if windows != 1:
        sys.exit(f"{config}: expected one [power] window in it and its included files, found {windows}")

    if args.block_report:
        block, report = args.block_report
        power = json.loads(Path(report).read_text())["figures"]["power_mw"]
        text += f"\n[power]\nmacro_mw.{block} = {power}\n"
    (out / config.name).write_text(text)
    print(f"wrote {out / config.name}")


if __name__ == "__main__":
    main()
