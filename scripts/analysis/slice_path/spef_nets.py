#!/usr/bin/env python3
# ============================================================================
# spef_nets.py    path nets R and C in two SPEFs
# ============================================================================
import heapq
import re
import sys

def path_pairs(report):
    """(net, load pin) along each path of a report_checks text with -fields input_pin net."""
    pairs, net = [], None
    for line in open(report):
        m = re.search(r'^\s+(\S+) \(net\)', line)
        if m:
            net = m.group(1)
            continue
        m = re.search(r'[\^v] (\S+) \(', line)
        if m and net:
            pairs.append((net, m.group(1)))
            net = None
    return pairs

def clean(name):
    return name.replace('\\', '')

def read_spef(path, wanted):
    names, nets = {}, {}
    t_scale = r_scale = c_scale = 1.0
    current, section = None, None
    with open(path) as handle:
        for line in handle:
            if line.startswith('*C_UNIT'):
                c_scale = {'FF': 1.0, 'PF': 1000.0}[line.split()[2]] * float(line.split()[1])
            elif line.startswith('*R_UNIT'):
                r_scale = {'OHM': 1.0, 'KOHM': 1000.0}[line.split()[2]] * float(line.split()[1])
            elif line.startswith('*') and re.match(r'^\*\d+ ', line) and current is None:
                key, value = line.split(None, 1)
                names[key] = clean(value.strip())
            elif line.startswith('*D_NET'):
                word = line.split()[1]
                name = names.get(word, clean(word))
                current = None
                if name in wanted:
                    current = {'ground': 0.0, 'coupling': 0.0, 'res': [], 'pins': {}}
                    nets[name] = current
                section = None
            elif current is not None:
                if line.startswith('*CONN'):
                    section = 'conn'
                elif line.startswith('*CAP'):
                    section = 'cap'
                elif line.startswith('*RES'):
                    section = 'res'
                elif line.startswith('*END'):
                    current = None
                elif section == 'conn' and line.startswith(('*I', '*P')):
                    parts = line.split()
                    node = parts[1]
                    head, _, pin = node.rpartition(':')
                    inst = names.get(head, clean(head))
                    current['pins'][f'{inst}/{pin}' if line.startswith('*I') else clean(node)] = (node, parts[2])
                elif section == 'cap' and line.strip():
                    parts = line.split()
                    if len(parts) == 3:
                        current['ground'] += float(parts[2]) * c_scale
                    elif len(parts) == 4:
                        current['coupling'] += float(parts[3]) * c_scale
                elif section == 'res' and line.strip():
                    parts = line.split()
                    current['res'].append((parts[1], parts[2], float(parts[3]) * r_scale))
    return nets

def resistance(net, source, sink):
    graph = {}
    for a, b, r in net['res']:
        graph.setdefault(a, []).append((b, r))
        graph.setdefault(b, []).append((a, r))
    best, queue = {source: 0.0}, [(0.0, source)]
    while queue:
        dist, node = heapq.heappop(queue)
        if node == sink:
            return dist
        for other, r in graph.get(node, []):
            if dist + r < best.get(other, 1e30):
                best[other] = dist + r
                heapq.heappush(queue, (dist + r, other))
    return float('nan')

def summary(net, sink):
    driver = next((node for node, direction in net['pins'].values() if direction == 'O'), None)
    node = net['pins'].get(sink, (None,))[0]
    total_r = sum(r for _, _, r in net['res'])
    sink_r = resistance(net, driver, node) if driver and node else float('nan')
    return net['ground'], net['coupling'], total_r, sink_r

report, estimate, extracted = sys.argv[1:4]
pairs = path_pairs(report)
wanted = {clean(net) for net, _ in pairs}
first = read_spef(estimate, wanted)
second = read_spef(extracted, wanted)
print(f"{'net':58s} {'load':40s} | {'est C':>6s} {'est Rtot':>8s} {'est Rsink':>9s} | {'RCX Cg':>6s} {'RCX Cc':>6s} {'RCX Rtot':>8s} {'RCX Rsink':>9s}")
for net, sink in pairs:
    name, sink = clean(net), clean(sink)
    row = f"{name:58s} {sink:40s} |"
    for spef in (first, second):
        if name not in spef:
            row += ' missing |'
            continue
        ground, coupling, total_r, sink_r = summary(spef[name], sink)
        if spef is first:
            row += f" {ground + coupling:6.2f} {total_r:8.0f} {sink_r:9.0f} |"
        else:
            row += f" {ground:6.2f} {coupling:6.2f} {total_r:8.0f} {sink_r:9.0f}"
    print(row)
