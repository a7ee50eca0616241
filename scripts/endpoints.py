#!/usr/bin/env python3
"""Sort the worst endpoints of a routed level by path group and unit, and split each path into its parts."""
import argparse
import collections
import json
import os
import re
import subprocess
import sys


def unit_of(pin):
    """The unit that holds a pin: the first level of hierarchy, with generate indices dropped."""
    if '/' not in pin:
        return 'port'
    parts = pin.split('/')[0].split('.')
    unit = parts[0]
    if unit.startswith('g_') and len(parts) > 1:
        unit = re.sub(r'\[\d+\]', '', unit) + '.' + parts[1]
    if '$' in unit or unit.startswith(('fanout', 'input', 'output', 'place', 'hold', 'rebuffer', 'split', 'wire', 'max_')):
        return 'glue'
    return unit


def parts_of(check):
    """Launch and capture clock arrival, data path delay split into cells and wires, slew and buffers."""
    source = check['source_path']
    launch_path = check.get('source_clock_path') or []
    launch = launch_path[-1]['arrival'] - launch_path[0]['arrival'] if launch_path else 0.0
    capture_path = check.get('target_clock_path') or []
    capture = capture_path[-1]['arrival'] - capture_path[0]['arrival'] if capture_path else None
    cells = wires = 0.0
    buffers = delays = 0
    slew = 0.0
    previous = None
    for point in source:
        slew = max(slew, point.get('slew', 0.0))
        if previous is not None:
            step = point['arrival'] - previous['arrival']
            if point.get('instance') and point.get('instance') == previous.get('instance'):
                cells += step
                if point['cell'].startswith('sg13g2_buf'):
                    buffers += 1
                if point['cell'].startswith('sg13g2_dlygate'):
                    delays += 1
            else:
                wires += step
        previous = point
    start = source[0]['arrival'] if source else 0.0
    return {
        'launch': launch, 'capture': capture, 'data': check['data_arrival_time'] - start,
        'cells': cells, 'wires': wires, 'slew': slew, 'buffers': buffers, 'delays': delays,
        'margin': check.get('margin', 0.0), 'crpr': check.get('crpr', 0.0),
    }


def run(folder, corner, sdc, period, count, json_path):
    """Time a sign-off output folder's layout and parasitics with the named SDC and period."""
    setup = open(os.path.join(folder, 'timing', 'func', corner, 'sta.tcl')).read()
    libraries = re.search(r'set ::so::libs \[list (.*)\]', setup).group(1).replace('"', '').split()
    env = dict(os.environ, ENDPOINT_LIBS=' '.join(libraries), ENDPOINT_ODB=os.path.join(folder, 'layout', 'final.odb'),
               ENDPOINT_SPEF=os.path.join(folder, 'parasitics', corner + '.spef'), ENDPOINT_SDC=' '.join(sdc),
               ENDPOINT_COUNT=str(count), ENDPOINT_JSON=json_path, CORE_PERIOD=str(period))
    # The layout tool's own timer cannot read the database that sign-off writes, so OpenROAD times it.
    tool = os.environ.get('TIMER', 'openroad')
    subprocess.run([tool, '-exit', '-no_init', os.path.join(os.path.dirname(__file__), 'endpoints.tcl')],
                   env=env, check=True, stdout=subprocess.DEVNULL)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('folder', help='a sign-off output folder with layout/, parasitics/ and timing/')
    parser.add_argument('--sdc', nargs='+', required=True)
    parser.add_argument('--period', type=float, required=True)
    parser.add_argument('--corner', default='slow_1p08V_125C')
    parser.add_argument('--count', type=int, default=400)
    parser.add_argument('--json', required=True)
    parser.add_argument('--worst', type=int, default=12)
    args = parser.parse_args()

    run(args.folder, args.corner, args.sdc, args.period, args.count, args.json)
    # The timer's warnings can come ahead of the report in the captured text.
    text = open(args.json).read()
    if '{"checks"' not in text:
        sys.exit('no path report in ' + args.json)
    checks = [check for check in json.loads(text[text.index('{"checks"'):])['checks'] if check['type'] == 'check']
    checks.sort(key=lambda check: check['slack'])
    if not checks:
        sys.exit('no paths in ' + args.json)

    print(f'{len(checks)} worst endpoints at {args.period:.3f} ns, {args.corner}')
    print(f"{'group':14} {'unit':22} {'ends':>5} {'miss':>5} {'worst':>8} {'TNS':>8}")
    table = collections.defaultdict(list)
    for check in checks:
        table[(check['path_group'], unit_of(check['endpoint']))].append(check['slack'] * 1e9)
    for (group, unit), slacks in sorted(table.items(), key=lambda item: min(item[1])):
        misses = [slack for slack in slacks if slack < 0]
        print(f'{group:14} {unit:22} {len(slacks):5d} {len(misses):5d} {min(slacks):8.3f} {sum(misses):8.2f}')

    print()
    print(f"{'slack':>7} {'data':>6} {'cells':>6} {'wires':>6} {'slew':>5} {'buf':>3} {'dly':>3} "
          f"{'launch':>6} {'capt':>6} {'setup':>6}  start -> end   (ns; launch and capture are clock latencies)")
    for check in checks[:args.worst]:
        part = {key: (value * 1e9 if isinstance(value, float) else value) for key, value in parts_of(check).items()}
        capture = f"{part['capture']:6.3f}" if part['capture'] is not None else '     -'
        print(f"{check['slack'] * 1e9:7.3f} {part['data']:6.3f} {part['cells']:6.3f} {part['wires']:6.3f} "
              f"{part['slew']:5.2f} {part['buffers']:3d} {part['delays']:3d} {part['launch']:6.3f} {capture} "
              f"{part['margin']:6.3f}  {check['startpoint']} -> {check['endpoint']}")


if __name__ == '__main__':
    main()
