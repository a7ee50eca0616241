#!/usr/bin/env python3
"""Power of a sign-off run by unit and group, with each register group's change rate."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

# GROUPS
# The first pattern that matches a register's name gives its group.
GROUPS = {
    "lcr_tile": [
        ("register file", r"u_regfile\."),
        ("lanes: select", r"g_lane\[\d\]\.u_lane\.(select|g_select|g_far_gate)"),
        ("lanes: addend", r"g_lane\[\d\]\.u_lane\.addend_q"),
        ("lanes: entry", r"(g_lane\[\d\]\.u_lane\.|^u_lane_gate)"),
        ("window", r"u_window\."),
        ("dump", r"u_dump\."),
        ("control", r"u_ctrl\."),
        ("pin registers: in", r"(bc_|vf_|dp_ready_q|^u_command_gate|^u_load_gate)"),
        ("pin registers: out", r"(dp_|bc_credit|^u_word_gate)"),
    ],
    "crenel_lcr": [
        ("trk_if: queue", r"u_trk_if\.(bank|head)"),
        ("trk_if: port registers", r"u_trk_if\.(sample_in|valid_in|chip_in|epoch_in)"),
        ("trk_if", r"u_trk_if\."),
        ("bcast: spine and pins", r"u_bcast\.(spine_|bc_|vf_)"),
        ("bcast", r"u_bcast\."),
        ("feeder: read data", r"u_feeder\.(read_data|g_sram\[\d\]\.)"),
        ("feeder", r"u_feeder\."),
        ("energy", r"u_energy\."),
        ("search", r"u_search\."),
        ("handover", r"u_handover\."),
        ("apb_if", r"u_apb_if\."),
        ("control_regs", r"u_regs\."),
        ("mbist", r"u_mbist\."),
        ("reset and sync", r"(u_core_reset|u_apb_reset|u_bist_start_sync|bist_start_seen)"),
        ("tiles", r"u_tile\d$"),
        ("SRAMs", r"\.u_macro$"),
    ],
}

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "Z", "L_HI", "L_LO", "A_DOUT", "Q_INT"}
CLOCK_SOURCES = ("clkbuf_", "clkload", "trk_clk_", "delaybuf", "wire")


def read_netlist(path):
    """Instances with their cell and pin-to-net map, from a flat gate-level netlist."""
    text = Path(path).read_text()
    text = re.sub(r"//.*", "", text)
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)?\s*\)")
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, net in pin_pattern.findall(body):
            if net:
                pins[pin] = net.strip().lstrip("\\")
        cells[name.lstrip("\\")] = (cell, pins)
    if not cells:
        sys.exit(f"no instance read from {path}")
    return cells


def register_name(instance):
    """The RTL register of a flop instance, without its bit and the synthesis suffix."""
    name = instance.split("$")[0]
    return re.sub(r"\[\d+\]$", "", name)


def group_of(level, name):
    for group, pattern in GROUPS[level]:
        if re.search(pattern, name):
            return group
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off output folder with report.json, power/ and activity/")
    parser.add_argument("--level", required=True, choices=sorted(GROUPS))
    parser.add_argument("--netlist", help="default: the run's layout/final.v")
    parser.add_argument("--period-ns", type=float, default=8.695)
    parser.add_argument("--json", help="write the table here too")
    args = parser.parse_args()

    run = Path(args.run)
    report = json.loads((run / "report.json").read_text())
    total_mw = report["figures"]["power_mw"]

    # A hardened block is listed at zero and counted with its own run's figure, which a note gives.
    block_mw = {}
    for note in report["checks"]["power"].get("notes", []):
        match = re.match(r"each (\w+) counts with the ([\d.]+) mW of its own run", note)
        if match:
            block_mw[match.group(1)] = float(match.group(2))
    power = {}
    with open(run / "power" / "instances.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit("power/instances.tsv: unexpected header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = (fields[1], float(fields[-1]))
    if not power:
        sys.exit("power/instances.tsv is empty")

    activity = {}
    for line in open(run / "activity" / "activity.tcl"):
        match = re.match(r'set "::so::activity\((.*)\.(\w+)\)" \{(\S+) (\S+)\}', line)
        if match:
            name = match.group(1).replace("\\", "")
            activity[(name, match.group(2))] = float(match.group(3))

    cells = read_netlist(args.netlist or run / "layout" / "final.v")

    # SINKS OF EACH NET
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                sinks[net].append((name, pin))

    def is_register(name):
        cell = cells[name][0]
        return "dfrbp" in cell or "dllr" in cell or "slgcp" in cell or "RM_IHP" in cell or cell == "lcr_tile"

    def is_clock_cell(name):
        cell, pins = cells[name]
        return name.startswith(CLOCK_SOURCES) and any("clk" in net.lower() for net in pins.values())

    # ENDPOINT GROUPS
    # A combinational cell is charged to the groups of the registers that its output reaches, shared
    # equally; the reset and scan-enable trees are charged to groups of their own.
    memo = {}

    def endpoints(name):
        if name in memo:
            return memo[name]
        memo[name] = frozenset()
        reached = set()
        cell, pins = cells[name]
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            for sink, sink_pin in sinks.get(net, []):
                if is_register(sink):
                    if sink_pin in ("RESET_B",):
                        reached.add("reset tree")
                    elif sink_pin in ("SCE", "SCD"):
                        reached.add("scan")
                    elif cells[sink][0] in ("lcr_tile",) or "RM_IHP" in cells[sink][0]:
                        reached.add(group_of(args.level, sink))
                    else:
                        reached.add(group_of(args.level, register_name(sink)))
                else:
                    reached |= endpoints(sink)
        memo[name] = frozenset(reached)
        return memo[name]

    sys.setrecursionlimit(100000)
    rows = collections.defaultdict(lambda: {"flops": 0, "gates": 0, "sequential": 0.0, "clock": 0.0,
                                            "combinational": 0.0, "macro": 0.0, "changes": 0.0})
    unassigned = 0.0
    for name, (cell, watts) in power.items():
        milliwatts = watts * 1000.0
        if name not in cells:
            if milliwatts > 0:
                unassigned += milliwatts
            continue
        if cell in block_mw:
            rows[group_of(args.level, name)]["macro"] += block_mw[cell]
        elif cell == "lcr_tile":
            sys.exit(f"{name}: no figure of its own run in the report's notes")
        elif "RM_IHP" in cell:
            rows[group_of(args.level, name)]["macro"] += milliwatts
        elif "slgcp" in cell:
            group = group_of(args.level, register_name(name))
            rows[group]["gates"] += 1
            rows[group]["clock"] += milliwatts
        elif "dfrbp" in cell or "dllr" in cell:
            group = group_of(args.level, register_name(name))
            rows[group]["flops"] += 1
            rows[group]["sequential"] += milliwatts
            rows[group]["changes"] += activity.get((name, "Q"), 0.0)
        elif is_clock_cell(name):
            rows["clock tree"]["clock"] += milliwatts
        elif milliwatts > 0:
            groups = endpoints(name) or frozenset({"unloaded"})
            for group in groups:
                rows[group]["combinational"] += milliwatts / len(groups)

    frequency = 1e9 / args.period_ns
    print(f"{'group':28s} {'flops':>6s} {'gates':>5s} {'seq mW':>8s} {'clock mW':>8s} {'comb mW':>8s} "
          f"{'macro mW':>8s} {'total mW':>8s} {'changes':>8s}")
    table = []
    summed = 0.0
    for group, row in sorted(rows.items(), key=lambda item: -sum(v for k, v in item[1].items()
                                                                  if k in ("sequential", "clock", "combinational", "macro"))):
        total = row["sequential"] + row["clock"] + row["combinational"] + row["macro"]
        summed += total
        rate = row["changes"] / frequency / row["flops"] if row["flops"] else 0.0
        table.append({"group": group, **row, "total": total, "change_rate": rate})
        print(f"{group:28s} {row['flops']:6d} {row['gates']:5d} {row['sequential']:8.3f} {row['clock']:8.3f} "
              f"{row['combinational']:8.3f} {row['macro']:8.3f} {total:8.3f} {rate:8.3f}")
    print(f"{'sum':28s} {'':6s} {'':5s} {'':8s} {'':8s} {'':8s} {'':8s} {summed:8.3f}")
    print(f"sign-off power_mw {total_mw:.3f}; not in the netlist {unassigned:.3f}")
    if abs(summed + unassigned - total_mw) > 0.01 * total_mw:
        sys.exit(f"groups add up to {summed + unassigned:.3f} mW, not the report's {total_mw:.3f} mW")
    if args.json:
        Path(args.json).write_text(json.dumps({"power_mw": total_mw, "groups": table}, indent=1))


if __name__ == "__main__":
    main()
