#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_scan_chains as chains_check  # noqa: E402
from check_scan_chains import Failure  # noqa: E402


def read_description(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not text.startswith("STIL 1.0;"):
        raise Failure(f"{path}: no STIL 1.0 header")
    found = {}
    for name, body in re.findall(r'^  ScanChain "([^"]+)" \{\n(.*?)^  \}$', text, re.M | re.S):
        fields = dict(re.findall(r'^    (ScanLength|ScanIn|ScanOut|ScanInversion|ScanEnable|ScanMasterClock) "?([^";]+)"?;$',
                                 body, re.M))
        cells = re.search(r"^    ScanCells\n(.*?)^    ;$", body, re.M | re.S)
        missing = {"ScanLength", "ScanIn", "ScanOut", "ScanInversion", "ScanMasterClock"} - set(fields)
        if missing or not cells:
            raise Failure(f"{path}: chain {name} lacks {', '.join(sorted(missing)) or 'ScanCells'}")
        members = []
        for line in cells.group(1).splitlines():
            member = re.fullmatch(r'      (!?)"([^"]+)"', line)
            if not member:
                raise Failure(f"{path}: chain {name}: cannot read '{line.strip()}'")
            members.append((member.group(2), member.group(1) == "!"))
        found[fields["ScanIn"]] = dict(fields, name=name, cells=members)
    if not found:
        raise Failure(f"{path}: no ScanChain")
    return found


def main():
    parser = argparse.ArgumentParser(description="Compares a scan chain description with the chains traced in the netlist.")
    parser.add_argument("level", help="top module of the level")
    parser.add_argument("netlist", help="the level's final netlist")
    parser.add_argument("description", help="the chain description in STIL")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block inside the level")
    parser.add_argument("--liberty", action="append", default=[], help="standard-cell Liberty (default: the kit's typical)")
    arguments = parser.parse_args()

    failures = []
    try:
        liberty = arguments.liberty
        if not liberty:
            if not os.environ.get("PDK_ROOT"):
                raise Failure("PDK_ROOT is not set and no --liberty was given")
            liberty = [str(Path(os.environ["PDK_ROOT"]) / chains_check.KIT_LIBERTY)]
        modules = {}
        for path in [arguments.netlist, *arguments.block]:
            try:
                modules.update(chains_check.parse_netlist(Path(path).read_text(), path))
            except OSError as error:
                raise Failure(f"cannot read {path}: {error.strerror}")
        design = chains_check.Design(modules, arguments.level, chains_check.read_liberty(liberty), ["RM_IHPSG13_*"])
        traced, _ = chains_check.trace_chains(design, lambda number, chain: None)
        described = read_description(arguments.description)

        for number, chain in sorted(traced.items()):
            scan_in = f"scan_in[{number}]"
            entry = described.pop(scan_in, None)
            if chain["problem"]:
                failures.append(f"chain {number} cannot be traced in the netlist: {chain['problem']}")
                continue
            if entry is None:
                failures.append(f"chain {number} is not described")
                continue
            names = [design.cells[index][0].replace("\\", "") for index, _ in chain["flops"]]
            listed = [name for name, _ in entry["cells"]]
            problems = []
            if entry["ScanOut"] != f"scan_out[{number}]":
                problems.append(f"ends at {entry['ScanOut']}")
            if int(entry["ScanLength"]) != len(listed) or len(listed) != len(names):
                problems.append(f"length {entry['ScanLength']} with {len(listed)} cells listed, {len(names)} in the netlist")
            else:
                wrong = [position for position, (name, other) in enumerate(zip(listed, names)) if name != other]
                if wrong:
                    problems.append(f"{len(wrong)} cells out of place, first at {wrong[0]}: {listed[wrong[0]]}")
            # A mark inverts the path into its cell, the netlist's trace counts from scan_in.
            parity, marked = False, []
            for name, mark in entry["cells"]:
                parity ^= mark
                marked.append(parity)
            flipped = [position for position, (mark, (_, inverted)) in enumerate(zip(marked, chain["flops"]))
                       if mark != bool(inverted)]
            if flipped:
                problems.append(f"{len(flipped)} cells with the wrong inversion, first {listed[flipped[0]]}")
            if int(entry["ScanInversion"]) != int(chain["parity"]):
                problems.append(f"inversion {entry['ScanInversion']}, {int(chain['parity'])} in the netlist")
            if chain["domains"] != [entry["ScanMasterClock"]]:
                problems.append(f"clock {entry['ScanMasterClock']}, {', '.join(chain['domains'])} in the netlist")
            print(f"chain {number:2d}: {len(names):4d} cells, {entry['ScanMasterClock']}"
                  + (f"  FAIL: {'; '.join(problems)}" if problems else ""))
            failures += [f"chain {number}: {problem}" for problem in problems]
        failures += [f"{name} is described but not in the netlist" for name in sorted(described)]
    except Failure as failure:
        failures.append(str(failure))
    except (IndexError, ValueError, KeyError) as error:
        failures.append(f"an input could not be read ({type(error).__name__}: {error})")

    for failure in failures:
        print(f"SCAN DESCRIPTION FAIL: {failure}")
    if not failures:
        print("SCAN DESCRIPTION PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
