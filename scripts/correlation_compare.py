#!/usr/bin/env python3
# usage: scripts/correlation_compare.py build/rawson_dma/correlation build/rawson_dma/11_detail_route.spef [estimate]
import heapq
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import path_report

LAYERS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7']


def fail(message):
    print(f'correlation: FAIL, {message}')
    sys.exit(1)


def read_wires(path):
    wires = {}
    with open(path) as table:
        columns = table.readline().split()
        for line in table:
            fields = line.split()
            if len(fields) < len(columns):
                continue
            row = dict(zip(columns, fields))
            wires[path_report.unescape(row['net'])] = {
                'length': float(row['total_wl']),
                'vias': int(row['#vias']),
                'layers': {layer: float(row[f'{layer}_wl']) for layer in LAYERS},
            }
    return wires


def read_spef(path, wanted):
    """Total capacitance (fF) and resistors (ohm) of the wanted nets."""
    names = {}
    scale_c = scale_r = None
    nets = {}
    current = None
    section = None

    def node(token):
        base, _, suffix = token.partition(':')
        base = path_report.unescape(names.get(base, base))
        return f'{base}:{suffix}' if suffix else base

    with open(path) as spef:
        for line in spef:
            if line.startswith('*C_UNIT'):
                value, unit = line.split()[1:3]
                scale_c = float(value) * {'PF': 1000.0, 'FF': 1.0}[unit.upper()]
            elif line.startswith('*R_UNIT'):
                value, unit = line.split()[1:3]
                scale_r = float(value) * {'OHM': 1.0, 'KOHM': 1000.0}[unit.upper()]
            elif line.startswith('*D_NET'):
                _, token, total = line.split()[:3]
                name = path_report.unescape(names.get(token, token))
                if name in wanted:
                    current = nets[name] = {'cap': float(total) * scale_c, 'coupling': 0.0, 'resistors': []}
                else:
                    current = None
                section = None
            elif line.startswith('*END'):
                current = None
            elif current is not None:
                if line.startswith('*RES'):
                    section = 'res'
                elif line.startswith('*CAP'):
                    section = 'cap'
                elif line.startswith('*'):
                    section = None
                elif section == 'cap':
                    fields = line.split()
                    if len(fields) == 4:
                        current['coupling'] += float(fields[3]) * scale_c
                elif section == 'res':
                    fields = line.split()
                    if len(fields) >= 4:
                        current['resistors'].append((node(fields[1]), node(fields[2]), float(fields[3]) * scale_r))
            elif line.startswith('*') and not line.startswith('*D_NET') and ' ' in line.strip():
                token, _, name = line.strip().partition(' ')
                if token[1:].isdigit():
                    names[token] = name
    return nets


def resistance_between(resistors, source, target):
    graph = {}
    for a, b, ohms in resistors:
        graph.setdefault(a, []).append((b, ohms))
        graph.setdefault(b, []).append((a, ohms))
    if source not in graph or target not in graph:
        return None
    distance = {source: 0.0}
    queue = [(0.0, source)]
    while queue:
        value, here = heapq.heappop(queue)
        if here == target:
            return value
        if value > distance.get(here, float('inf')):
            continue
        for there, ohms in graph[here]:
            total = value + ohms
            if total < distance.get(there, float('inf')):
                distance[there] = total
                heapq.heappush(queue, (total, there))
    return None


def spef_pin(pin):
    instance, _, name = pin.rpartition('/')
    return f'{instance}:{name}' if instance else pin


def least_squares(rows, targets):
    """Coefficients x minimising |A x - b|, by the normal equations."""
    size = len(rows[0])
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    vector = [sum(row[i] * target for row, target in zip(rows, targets)) for i in range(size)]
    used = [i for i in range(size) if matrix[i][i] > 1e-9]
    matrix = [[matrix[i][j] for j in used] for i in used]
    vector = [vector[i] for i in used]
    count = len(used)
    for column in range(count):
        pivot = max(range(column, count), key=lambda row: abs(matrix[row][column]))
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        for row in range(count):
            if row != column and matrix[column][column] != 0:
                factor = matrix[row][column] / matrix[column][column]
                matrix[row] = [a - factor * b for a, b in zip(matrix[row], matrix[column])]
                vector[row] -= factor * vector[column]
    solution = [None] * size
    for index, column in enumerate(used):
        solution[column] = vector[index] / matrix[index][index]
    return solution


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def stages(path):
    """Stages of a data path: (kind, from point, to point), kind 'cell' or 'wire'."""
    found = []
    for before, after in zip(path.data, path.data[1:]):
        kind = 'cell' if before.instance == after.instance and before.instance else 'wire'
        found.append((kind, before, after))
    return found


def write_table(path, header, rows):
    with open(path, 'w') as table:
        table.write('\t'.join(header) + '\n')
        for row in rows:
            table.write('\t'.join(f'{value:.3f}' if isinstance(value, float) else str(value) for value in row) + '\n')


def main():
    if len(sys.argv) not in (3, 4):
        fail('usage: correlation_compare.py CORRELATION_DIR EXTRACTED_SPEF [ESTIMATE_NAME]')
    folder, extracted_spef = sys.argv[1:3]
    side = sys.argv[3] if len(sys.argv) == 4 else 'estimate'
    needed = [f'{folder}/{name}/{table}' for name in ('extracted', side)
              for table in ('paths.rpt', 'wires.csv', 'clock_wires.csv')]
    needed += [f'{folder}/{side}/parasitics.spef', extracted_spef]
    for path in needed:
        if not os.path.isfile(path):
            fail(f'{path} is missing')

    extracted = {path.endpoint: path for path in path_report.read(f'{folder}/extracted/paths.rpt')}
    estimate = {path.endpoint: path for path in path_report.read(f'{folder}/{side}/paths.rpt')}
    common = [end for end in extracted if end in estimate]
    if not common:
        fail('no endpoint is timed in both reports')
    mismatched = [end for end in common if [p.pin for p in extracted[end].data] != [p.pin for p in estimate[end].data]]
    if mismatched:
        fail(f'{len(mismatched)} paths differ in their pins, first {mismatched[0]}')
    out = f'{folder}/compare_{side}'
    os.makedirs(out, exist_ok=True)

    # endpoints
    rows = []
    for end in common:
        x, e = extracted[end], estimate[end]
        check = 'library setup time'
        rows.append((end, e.slack, x.slack, x.slack - e.slack, x.data_delay - e.data_delay,
                     x.launch_clock - e.launch_clock, x.capture_clock - e.capture_clock,
                     x.labels.get('clock reconvergence pessimism', 0.0) - e.labels.get('clock reconvergence pessimism', 0.0),
                     x.labels.get(check, 0.0) - e.labels.get(check, 0.0), len(stages(x)) // 2))
    rows.sort(key=lambda row: row[2])
    write_table(f'{out}/endpoints.tsv', ['endpoint', 'slack_estimate', 'slack_extracted', 'change', 'data_change',
                                         'launch_clock_change', 'capture_clock_change', 'crpr_change', 'setup_change',
                                         'cells'], rows)
    changes = [row[3] for row in rows]
    print(f'endpoints compared: {len(rows)} (worst clk_core setup endpoints after extraction, SS)')
    print(f'extracted slack: worst {rows[0][2]:.1f} ps, {sum(1 for row in rows if row[2] < 0)} below zero; '
          f'estimate on the same paths: worst {min(row[1] for row in rows):.1f} ps')
    print('slack change, extracted minus estimate (ps): mean {:.1f}, median {:.1f}, 10% {:.1f}, 90% {:.1f}, '
          'worst {:.1f}'.format(statistics.mean(changes), statistics.median(changes), percentile(changes, 0.1),
                                percentile(changes, 0.9), min(changes)))
    print('  of which, mean: data path {:+.1f}, launch clock {:+.1f}, capture clock {:+.1f}, '
          'pessimism removal {:+.1f}, setup time {:+.1f}'.format(
              *[statistics.mean(row[index] for row in rows) for index in (4, 5, 6, 7, 8)]))
    print('\nworst endpoints:')
    print(f'{"estimate":>9} {"extracted":>9} {"change":>7} {"data":>7} {"launch":>7} {"capture":>7}  endpoint')
    for row in rows[:12]:
        print(f'{row[1]:9.1f} {row[2]:9.1f} {row[3]:7.1f} {row[4]:7.1f} {row[5]:7.1f} {row[6]:7.1f}  {row[0]}')

    # stages
    cell_total = wire_total = 0.0
    stage_rows = []
    nets = {}
    for end in common:
        for (kind, before, after), (_, before_e, after_e) in zip(stages(extracted[end]), stages(estimate[end])):
            change = after.delay - after_e.delay
            if kind == 'cell':
                cell_total += change
            else:
                wire_total += change
                if before.net:
                    entry = nets.setdefault(before.net, {'driver': before.pin, 'sinks': {}, 'paths': 0,
                                                         'cap_extracted': before.cap, 'cap_estimate': before_e.cap})
                    entry['sinks'][after.pin] = (after_e.delay, after.delay)
                    entry['paths'] += 1
            stage_rows.append((end, kind, after.pin, after.cell, after_e.delay, after.delay, change,
                               after_e.slew, after.slew, before_e.cap if kind == 'wire' else after_e.cap,
                               before.cap if kind == 'wire' else after.cap))
    write_table(f'{out}/stages.tsv', ['endpoint', 'kind', 'pin', 'cell', 'delay_estimate', 'delay_extracted',
                                      'change', 'slew_estimate', 'slew_extracted', 'load_estimate',
                                      'load_extracted'], stage_rows)
    count = len(common)
    print(f'\ndata path change per endpoint (mean): cells {cell_total / count:+.1f} ps, '
          f'wires {wire_total / count:+.1f} ps')

    # nets on the paths
    wires_dr = read_wires(f'{folder}/extracted/wires.csv')
    wires_gr = read_wires(f'{folder}/{side}/wires.csv')
    spef_x = read_spef(extracted_spef, set(nets))
    spef_e = read_spef(f'{folder}/{side}/parasitics.spef', set(nets))
    net_rows = []
    unmatched = []
    for name, entry in nets.items():
        if name not in wires_dr or name not in wires_gr or name not in spef_x or name not in spef_e:
            unmatched.append(name)
            continue
        sink = max(entry['sinks'], key=lambda pin: entry['sinks'][pin][1])
        driver = spef_pin(entry['driver'])
        r_x = resistance_between(spef_x[name]['resistors'], driver, spef_pin(sink))
        r_e = resistance_between(spef_e[name]['resistors'], driver, spef_pin(sink))
        if r_x is None or r_e is None:
            unmatched.append(name)
            continue
        dr, gr = wires_dr[name], wires_gr[name]
        net_rows.append({
            'net': name, 'paths': entry['paths'], 'sink': sink,
            'cap_estimate': entry['cap_estimate'], 'cap_extracted': entry['cap_extracted'],
            'wire_c_estimate': spef_e[name]['cap'], 'wire_c_extracted': spef_x[name]['cap'],
            'coupling_estimate': spef_e[name]['coupling'], 'coupling_extracted': spef_x[name]['coupling'],
            'r_estimate': sum(r for _, _, r in spef_e[name]['resistors']),
            'r_extracted': sum(r for _, _, r in spef_x[name]['resistors']),
            'r_sink_estimate': r_e, 'r_sink_extracted': r_x,
            'length_global': gr['length'], 'length_detailed': dr['length'],
            'vias_global': gr['vias'], 'vias_detailed': dr['vias'],
            'layers_global': gr['layers'], 'layers_detailed': dr['layers'],
            'wire_delay_estimate': entry['sinks'][sink][0], 'wire_delay_extracted': entry['sinks'][sink][1],
        })
    if not net_rows:
        fail('no net found in both SPEF files and both wire tables')

    def main_layer(layers):
        return max(layers, key=lambda layer: layers[layer]) if sum(layers.values()) > 0 else '-'

    write_table(f'{out}/nets.tsv',
                ['net', 'paths', 'cap_estimate', 'cap_extracted', 'wire_c_estimate', 'wire_c_extracted',
                 'r_estimate', 'r_extracted', 'r_sink_estimate', 'r_sink_extracted', 'length_global',
                 'length_detailed', 'vias_global', 'vias_detailed', 'layer_global', 'layer_detailed',
                 'wire_delay_estimate', 'wire_delay_extracted']
                + [f'{layer}_global' for layer in LAYERS] + [f'{layer}_detailed' for layer in LAYERS],
                [[row['net'], row['paths'], row['cap_estimate'], row['cap_extracted'], row['wire_c_estimate'],
                  row['wire_c_extracted'], row['r_estimate'], row['r_extracted'],
                  row['r_sink_estimate'], row['r_sink_extracted'],
                  row['length_global'], row['length_detailed'], row['vias_global'], row['vias_detailed'],
                  main_layer(row['layers_global']), main_layer(row['layers_detailed']),
                  row['wire_delay_estimate'], row['wire_delay_extracted']]
                 + [row['layers_global'][layer] for layer in LAYERS]
                 + [row['layers_detailed'][layer] for layer in LAYERS] for row in net_rows])

    print(f'\nnets on the paths: {len(net_rows)}, {len(unmatched)} left out for want of a wire table entry, '
          f'a SPEF net or a resistor path (driver load and wire figures, sums over the nets)')
    print(f'{"":24} {"estimate":>10} {"extracted":>10} {"ratio":>6}')
    for label, first, second in (('load capacitance (fF)', 'cap_estimate', 'cap_extracted'),
                                 ('wire capacitance (fF)', 'wire_c_estimate', 'wire_c_extracted'),
                                 ('  of it coupling (fF)', 'coupling_estimate', 'coupling_extracted'),
                                 ('wire resistance (ohm)', 'r_estimate', 'r_extracted'),
                                 ('length (um)', 'length_global', 'length_detailed'),
                                 ('vias', 'vias_global', 'vias_detailed')):
        a = sum(row[first] for row in net_rows)
        b = sum(row[second] for row in net_rows)
        print(f'{label:24} {a:10.1f} {b:10.1f} {b / a if a else 0:6.2f}')

    print('\nby net length (detailed route):')
    print(f'{"length um":>12} {"nets":>5} {"len GR":>8} {"len DR":>8} {"C est":>8} {"C ext":>8} {"C ratio":>7} '
          f'{"R est":>8} {"R ext":>8} {"Rsink est":>9} {"Rsink ext":>9} {"vias GR":>7} {"vias DR":>7} '
          f'{"wire ps est":>11} {"ext":>7}')
    for low, high in ((0, 5), (5, 20), (20, 50), (50, 1e9)):
        group = [row for row in net_rows if low <= row['length_detailed'] < high]
        if not group:
            continue
        sums = {key: sum(row[key] for row in group) for key in
                ('length_global', 'length_detailed', 'wire_c_estimate', 'wire_c_extracted', 'r_estimate',
                 'r_extracted', 'r_sink_estimate', 'r_sink_extracted', 'vias_global', 'vias_detailed',
                 'wire_delay_estimate', 'wire_delay_extracted')}
        label = f'{low}-{high:g}' if high < 1e9 else f'{low}+'
        print(f'{label:>12} {len(group):5d} {sums["length_global"]:8.0f} {sums["length_detailed"]:8.0f} '
              f'{sums["wire_c_estimate"]:8.1f} {sums["wire_c_extracted"]:8.1f} '
              f'{sums["wire_c_extracted"] / sums["wire_c_estimate"]:7.2f} {sums["r_estimate"]:8.0f} '
              f'{sums["r_extracted"]:8.0f} {sums["r_sink_estimate"]:9.0f} {sums["r_sink_extracted"]:9.0f} '
              f'{sums["vias_global"]:7.0f} {sums["vias_detailed"]:7.0f} '
              f'{sums["wire_delay_estimate"]:11.1f} {sums["wire_delay_extracted"]:7.1f}')

    print('\nlength by layer over the nets (um):')
    print(f'{"layer":>6} {"global":>9} {"detailed":>9} {"ratio":>6}')
    for layer in LAYERS:
        a = sum(row['layers_global'][layer] for row in net_rows)
        b = sum(row['layers_detailed'][layer] for row in net_rows)
        print(f'{layer:>6} {a:9.1f} {b:9.1f} {b / a if a else 0:6.2f}')

    moved = {}
    for row in net_rows:
        key = (main_layer(row['layers_global']), main_layer(row['layers_detailed']))
        moved[key] = moved.get(key, 0) + 1
    print('\nmain layer of each net, global route -> detailed route:')
    for (first, second), number in sorted(moved.items(), key=lambda item: -item[1])[:12]:
        print(f'  {first} -> {second}: {number}')

    # per-layer capacitance and resistance that the extraction gives these nets
    fitted = [row for row in net_rows if row['length_detailed'] > 0]
    layers = [layer for layer in LAYERS[1:] if sum(row['layers_detailed'][layer] for row in fitted) > 20]
    c_fit = least_squares([[row['layers_detailed'][layer] for layer in layers] + [row['vias_detailed']]
                           for row in fitted], [row['wire_c_extracted'] for row in fitted])
    c_fit_estimate = least_squares([[row['layers_global'][layer] for layer in layers] + [row['vias_global']]
                                    for row in fitted], [row['wire_c_estimate'] for row in fitted])
    r_fit = least_squares([[row['layers_detailed'][layer] for layer in layers] + [row['vias_detailed']]
                           for row in fitted], [row['r_extracted'] for row in fitted])
    print(f'\nleast-squares fit over {len(fitted)} nets: wire C and R against length by layer and vias')
    print(f'{"":8} {"C ext fF/um":>11} {"C est fF/um":>11} {"R ext ohm/um":>12}')
    for index, layer in enumerate(layers + ['via']):
        values = [c_fit[index], c_fit_estimate[index], r_fit[index]]
        text = ['{:11.4f}'.format(value) if value is not None else '          -' for value in values[:2]]
        text.append('{:12.2f}'.format(values[2]) if values[2] is not None else '           -')
        print(f'{layer:8} {" ".join(text)}')

    # single-layer nets give the extracted capacitance per um directly
    print('\nnets with 80% or more of their length on one layer (detailed route, over 5 um):')
    print(f'{"layer":>6} {"nets":>5} {"C ext fF/um":>11} {"C est fF/um":>11} {"len DR/GR":>9}')
    for layer in layers:
        group = [row for row in fitted if row['length_detailed'] > 5
                 and row['layers_detailed'][layer] >= 0.8 * row['length_detailed']]
        if not group:
            continue
        length = sum(row['length_detailed'] for row in group)
        print(f'{layer:>6} {len(group):5d} {sum(row["wire_c_extracted"] for row in group) / length:11.4f} '
              f'{sum(row["wire_c_estimate"] for row in group) / sum(row["length_global"] for row in group):11.4f} '
              f'{length / sum(row["length_global"] for row in group):9.2f}')
    # layer values for the estimate: extracted wire C and R of the longer nets against their global-route
    # lengths, so that the estimate's own lengths and via counts are calibrated too
    longer = [row for row in net_rows if row['length_global'] >= 10]
    layers = [layer for layer in LAYERS[1:] if sum(row['layers_global'][layer] for row in longer) > 20]
    c_global = least_squares([[row['layers_global'][layer] for layer in layers] for row in longer],
                             [row['wire_c_extracted'] for row in longer])
    residual = [row['wire_c_extracted'] - sum(c * row['layers_global'][layer] for c, layer in zip(c_global, layers))
                for row in longer]
    print(f'\nextracted wire C against global-route length by layer, {len(longer)} nets of 10 um or more '
          f'(residual spread {statistics.pstdev(residual):.2f} fF):')
    c_estimate = least_squares([[row['layers_global'][layer] for layer in layers] for row in longer],
                               [row['wire_c_estimate'] for row in longer])
    print(f'{"layer":>6} {"extracted fF/um":>15} {"estimate fF/um":>14} {"ratio":>6}')
    for layer, value, current in zip(layers, c_global, c_estimate):
        print(f'{layer:>6} {value:15.4f} {current:14.4f} {value / current:6.2f}')

    # clock nets on the launch and capture paths
    clock_dr = read_wires(f'{folder}/extracted/clock_wires.csv')
    clock_gr = read_wires(f'{folder}/{side}/clock_wires.csv')
    clock_names = set(clock_dr) & set(clock_gr)
    clock_x = read_spef(extracted_spef, clock_names)
    clock_e = read_spef(f'{folder}/{side}/parasitics.spef', clock_names)
    clock_rows = [(name, clock_e[name]['cap'], clock_x[name]['cap'], clock_gr[name]['length'],
                   clock_dr[name]['length'], clock_gr[name]['vias'], clock_dr[name]['vias'],
                   main_layer(clock_gr[name]['layers']), main_layer(clock_dr[name]['layers']))
                  for name in sorted(clock_names) if name in clock_x and name in clock_e]
    write_table(f'{out}/clock_nets.tsv', ['net', 'wire_c_estimate', 'wire_c_extracted', 'length_global',
                                          'length_detailed', 'vias_global', 'vias_detailed', 'layer_global',
                                          'layer_detailed'], clock_rows)
    if clock_rows:
        sums = [sum(row[index] for row in clock_rows) for index in range(1, 7)]
        print(f'\nclock nets on these paths: {len(clock_rows)}; wire C {sums[0]:.1f} -> {sums[1]:.1f} fF '
              f'({sums[1] / sums[0]:.2f}), length {sums[2]:.0f} -> {sums[3]:.0f} um, vias {sums[4]:.0f} -> '
              f'{sums[5]:.0f} (estimate -> extracted)')
        for row in sorted(clock_rows, key=lambda row: row[1] - row[2], reverse=True)[:5]:
            print(f'  {row[0]:36} C {row[1]:6.2f} -> {row[2]:6.2f} fF, {row[3]:6.1f} -> {row[4]:6.1f} um, '
                  f'{row[7]} -> {row[8]}')
    clock_change = {'cell': [], 'wire': []}
    for end in common:
        x, e = extracted[end], estimate[end]
        for side in ('launch', 'capture'):
            points_x, points_e = getattr(x, side), getattr(e, side)
            for before, after, after_e in zip(points_x, points_x[1:], points_e[1:]):
                kind = 'cell' if before.instance == after.instance and before.instance else 'wire'
                clock_change[kind].append((after.delay - after_e.delay) / (2 * len(common)))
        if x.launch and e.launch:
            clock_change['wire'].append((x.launch[0].delay - e.launch[0].delay) / (2 * len(common)))
            clock_change['wire'].append((x.capture[0].delay - e.capture[0].delay) / (2 * len(common)))
    print(f'clock latency change per clock path (mean): cells {sum(clock_change["cell"]):+.1f} ps, '
          f'wires and port {sum(clock_change["wire"]):+.1f} ps')

    print(f'\ntables in {out}')


main()
