#!/usr/bin/env python3
# ============================================================================
# jogs.py    routed resistance in straight runs and hops
# ============================================================================
import re
import sys

spef = open(sys.argv[1]).read()
names = dict(re.findall(r'^(\*\d+) (\S+)$', spef.split('*D_NET')[0], re.M))
for block in spef.split('*D_NET ')[1:]:
    head = block.split()[0]
    name = names.get(head, head).replace('\\', '')
    coords = {}
    for node, x, y in re.findall(r'^\*[IN] (\S+) (?:\S+ )?\*C (\S+) (\S+)', block, re.M):
        coords[node] = (float(x), float(y))
    res = re.findall(r'^\d+ (\S+) (\S+) (\S+)\s*$', block.split('*RES')[1].split('*END')[0], re.M) if '*RES' in block else []
    straight = hop = 0.0
    hops, hop_x = 0, []
    length = 0.0
    for a, b, r in res:
        r = float(r)
        if a not in coords or b not in coords:
            continue
        (xa, ya), (xb, yb) = coords[a], coords[b]
        span = abs(xa - xb) + abs(ya - yb)
        if span >= 0.6:
            straight += r
            length += span
        else:
            hop += r
            if r > 10:
                hops += 1
                hop_x.append(round((xa + xb) / 2, 2))
    total = straight + hop
    if total == 0:
        continue
    print(f"{name:55s} runs {length:6.1f} um {straight:6.0f} ohm | hops {hops:3d} {hop:6.0f} ohm ({100 * hop / total:3.0f}%)")
    if len(sys.argv) > 2 and name in sys.argv[2:]:
        print('   hop x:', sorted(hop_x))
