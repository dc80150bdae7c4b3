#!/usr/bin/env python3
# usage: scripts/hold_classes.py build/rawson_dma/correlation/hold build/rawson_dma/scan_chains.txt
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import path_report


def fail(message):
    print(f'hold_classes: FAIL, {message}')
    sys.exit(1)


def clock_driver(points):
    """Instance and cell that drive the clock pin at the end of a clock path."""
    if len(points) < 2:
        return '', ''
    return points[-2].instance, points[-2].cell


def gate_group(instance):
    return re.sub(r'_copy\d+$', '', instance)


def branch_class(launch, capture):
    (launch_driver, launch_cell), (capture_driver, capture_cell) = launch, capture
    launch_gated = launch_cell.startswith('ICG')
    capture_gated = capture_cell.startswith('ICG')
    if not launch_driver or not capture_driver:
        return 'port clock'
    if launch_driver == capture_driver:
        return 'same gate copy' if launch_gated else 'same leaf buffer'
    if launch_gated and capture_gated:
        return 'copies of one gate' if gate_group(launch_driver) == gate_group(capture_driver) else 'different gates'
    if launch_gated != capture_gated:
        return 'gated to free' if launch_gated else 'free to gated'
    return 'different leaves'


def common_depth(path):
    depth = 0
    for first, second in zip(path.launch, path.capture):
        if first.pin != second.pin:
            break
        depth += 1
    return depth


def hold_delay(path):
    """Delay that the hold buffers put on the path: their own arcs and the wires they drive."""
    total = 0.0
    for before, after in zip(path.data, path.data[1:]):
        if before.instance.startswith('hold'):
            total += after.delay
    return total


def main():
    if len(sys.argv) != 3:
        fail('usage: hold_classes.py HOLD_DIR SCAN_CHAINS')
    folder, chain_list = sys.argv[1:]
    for path in (f'{folder}/trees.tsv', f'{folder}/paths.rpt', f'{folder}/scan_hops.tsv', chain_list):
        if not os.path.isfile(path):
            fail(f'{path} is missing')

    runs = {}
    loads = {}
    with open(f'{folder}/trees.tsv') as table:
        table.readline()
        for line in table:
            root, driver, buffers, load, kind, depth = line.rstrip('\n').split('\t')
            driver = path_report.unescape(driver)
            load = path_report.unescape(load)
            runs.setdefault(root, {'buffers': int(buffers), 'loads': []})['loads'].append(load)
            loads[load] = {'kind': kind, 'depth': int(depth), 'driver': driver}

    paths = path_report.read(f'{folder}/paths.rpt')
    by_pin = {}
    for path in paths:
        for point in path.data:
            if point.pin in loads and point.pin not in by_pin:
                by_pin[point.pin] = path
        if path.data[-1].cell == 'out':
            by_pin.setdefault('port:' + path.endpoint, path)
    missing = [load for load in loads if load not in by_pin]

    # a class for each load, from its kind, where its path starts and the two clock branches
    for load, entry in loads.items():
        path = by_pin.get(load)
        entry['path'] = path
        if path is None:
            entry['class'] = (entry['kind'], 'no path')
            continue
        if entry['kind'] == 'logic':
            end = path.data[-1]
            if end.cell.startswith('fake'):
                entry['kind'] = 'logic>macro'
            elif end.cell == 'out':
                entry['kind'] = 'logic>port'
            else:
                entry['kind'] = 'logic>' + end.pin.rsplit('/', 1)[-1]
        if path.data[0].cell == 'in':
            capture_cell = clock_driver(path.capture)[1]
            branch = 'input port to ' + ('gated' if capture_cell.startswith('ICG') else 'free')
        elif entry['kind'] == 'port':
            branch = 'to an output port'
        else:
            branch = branch_class(clock_driver(path.launch), clock_driver(path.capture))
        entry['class'] = (entry['kind'], branch)
        # clock pessimism removal credits back the derates on the common part of the two clock paths
        entry['skew'] = path.capture_clock - path.launch_clock + path.labels.get('clock reconvergence pessimism', 0.0)
        entry['slack'] = path.slack
        entry['buffered'] = hold_delay(path)
        entry['check'] = path.labels.get('library hold time', 0.0)
        entry['common'] = common_depth(path)
        entry['corner'] = path.header.get('Corner', '')

    # buffers go to the class of their run's loads, shared equally where a run feeds several
    classes = {}
    for run in runs.values():
        share = run['buffers'] / len(run['loads'])
        for load in run['loads']:
            entry = loads[load]
            record = classes.setdefault(entry['class'], {'buffers': 0.0, 'loads': []})
            record['buffers'] += share
            record['loads'].append(entry)

    total_buffers = sum(run['buffers'] for run in runs.values())
    # hold margin of clock repair (ps)
    margin = 5.0
    print(f'hold buffers: {total_buffers} in {len(runs)} runs, {len(loads)} loads, '
          f'{len(missing)} loads without a hold path')
    print(f'{"load":12} {"clock branches":22} {"buffers":>8} {"share":>6} {"loads":>6} {"skew ps":>8} '
          f'{"hold ps":>8} {"buf ps":>7} {"slack":>6} {"common":>6} {"by skew":>7}')
    for (kind, branch), record in sorted(classes.items(), key=lambda item: -item[1]['buffers']):
        timed = [entry for entry in record['loads'] if entry.get('path') is not None]

        def median(key):
            return statistics.median(entry[key] for entry in timed) if timed else float('nan')

        # loads whose whole hold need (to the repair's 5 ps margin) is less than their skew
        covered = sum(1 for entry in timed if entry['buffered'] - entry['slack'] + margin <= entry['skew'])
        print(f'{kind:12} {branch:22} {record["buffers"]:8.0f} {100 * record["buffers"] / total_buffers:5.1f}% '
              f'{len(record["loads"]):6d} {median("skew"):8.1f} {median("check"):8.1f} {median("buffered"):7.1f} '
              f'{median("slack"):6.1f} {median("common"):6.0f} {covered:7d}')
    print('(skew: capture minus launch clock arrival less pessimism removal; hold: library hold time; '
          'buf: delay of the hold buffers on the path; slack: hold slack with them; '
          'common: clock pins shared by launch and capture; '
          'medians, at the corner of the worst hold path; by skew: loads whose need would go with the skew)')

    with open(f'{folder}/loads.tsv', 'w') as table:
        table.write('load\tkind\tbranches\tdepth\tdriver\tcorner\tskew\thold\tbuffered\tslack\tcommon\n')
        for load, entry in loads.items():
            if entry.get('path') is None:
                table.write(f'{load}\t{entry["kind"]}\tno path\t{entry["depth"]}\t{entry["driver"]}\t\t\t\t\t\t\n')
                continue
            table.write(f'{load}\t{entry["kind"]}\t{entry["class"][1]}\t{entry["depth"]}\t{entry["driver"]}\t'
                        f'{entry["corner"]}\t{entry["skew"]:.1f}\t{entry["check"]:.1f}\t{entry["buffered"]:.1f}\t'
                        f'{entry["slack"]:.1f}\t{entry["common"]}\n')
    print(f'\nper load: {folder}/loads.tsv')

    # Clock arrival at the clock pins on these paths, by what drives them. Launch and capture
    # are kept apart, since the early and late derates put them about 10% apart.
    arrivals = {}
    for path in paths:
        for side, points, edge in (('launch', path.launch, 0.0),
                                   ('capture', path.capture, path.labels.get('capture edge', 0.0))):
            if len(points) < 2:
                continue
            driver_cell = points[-2].cell
            sort = 'clock gate' if driver_cell.startswith('ICG') else \
                'macro buffer' if points[-2].instance.startswith('clkbuf_macro') else \
                'flip-flop buffer' if points[-2].instance.startswith('clkbuf_flops') else driver_cell
            arrivals.setdefault((side, sort), {})[points[-1].pin] = points[-1].time - edge
    print(f'\nclock arrival at the clock pins on these paths:')
    print(f'{"side":8} {"driven by":18} {"pins":>6} {"median ps":>9} {"10%":>7} {"90%":>7}')
    for (side, sort), pins in sorted(arrivals.items()):
        values = sorted(pins.values())
        print(f'{side:8} {sort:18} {len(values):6d} {statistics.median(values):9.1f} '
              f'{values[len(values) // 10]:7.1f} {values[9 * len(values) // 10]:7.1f}')

    # every scan hop by the clock branches of its two flops, and how many needed buffers
    hops = {}
    clock_net = {}
    with open(f'{folder}/scan_hops.tsv') as table:
        table.readline()
        for line in table:
            fields = [path_report.unescape(field) for field in line.rstrip('\n').split('\t')]
            capture, launch, buffers = fields[0], fields[1], int(fields[2])
            branch = branch_class((fields[7], fields[8]), (fields[4], fields[5]))
            record = hops.setdefault(branch, [0, 0, 0])
            record[0] += 1
            record[1] += buffers > 0
            record[2] += buffers
            clock_net[capture] = fields[3]
            clock_net.setdefault(launch, fields[6])
    print(f'\nscan hops (flop to flop) by clock branches:')
    print(f'{"clock branches":22} {"hops":>6} {"buffered":>8} {"buffers":>8}')
    for branch, (count, buffered, buffers) in sorted(hops.items(), key=lambda item: -item[1][2]):
        print(f'{branch:22} {count:6d} {buffered:8d} {buffers:8d}')
    total = [sum(record[index] for record in hops.values()) for index in range(3)]
    print(f'{"all":22} {total[0]:6d} {total[1]:8d} {total[2]:8d}')

    # Along each chain: how often the clock net changes, against the fewest changes if each
    # clock net's flops were stitched together.
    chains = []
    with open(chain_list) as listing:
        for line in listing:
            if line.startswith('chain'):
                chains.append((line.split()[1], line.split()[2], []))
            elif line.strip():
                chains[-1][2].append(path_report.unescape(line.strip()))
    print(f'\n{"chain":>5} {"clock":8} {"flops":>6} {"clock nets":>10} {"changes":>8}')
    for number, clock, members in chains:
        nets = [clock_net.get(member) for member in members]
        changes = sum(1 for first, second in zip(nets, nets[1:]) if first != second)
        print(f'{number:>5} {clock:8} {len(members):6d} {len(set(nets)):10d} {changes:8d}')


main()
