#!/usr/bin/env python3
"""power_classes.py: the power of a level by class, from breakdown.tsv
(scripts/analysis/power_breakdown.tcl) and the level's final netlist.

    power_classes.py LEVEL NETLIST BREAKDOWN_TSV [--top]

Each combinational cell and buffer is put in a class by the registers, arrays
and ports that its cone reads from and writes to (the fan-in and fan-out cones,
traced through combinational cells only); registers and clock gates by their
names. Buffers that repair added on long nets (place*, wire*, max_length*,
load_slew*) and hold buffers (hold*) are also counted apart: the table gives
each class with and without them. Printed: one row a class with its cells,
power (mW: internal, switching, leakage, total), switched capacitance (pF, wire
and pins of the nets its cells drive) and mean toggle rate of those nets
(transitions a cycle at 800 MHz).
"""
import re, sys, collections

PERIOD_S = 1.25e-9
level, netlist, tsv = sys.argv[1:4]
top = '--top' in sys.argv
macro_outputs = set()
if '--macro-lib' in sys.argv:
    lib = open(sys.argv[sys.argv.index('--macro-lib') + 1]).read()
    macro_outputs = set(re.findall(r'pin\("?([^")]+)"?\)\s*\{\s*direction\s*:\s*output', lib))

SEQ = re.compile(r'^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeram|rf_slice)')
OUTPINS = {'Y', 'Q', 'QN', 'CON', 'SN', 'GCLK', 'H', 'L'}

# --- netlist ---------------------------------------------------------------
inst_cell, inst_in, inst_out = {}, collections.defaultdict(list), collections.defaultdict(list)
drivers, loads = {}, collections.defaultdict(list)
inputs, outputs = set(), set()
text = open(netlist).read()
text = re.sub(r'//[^\n]*', '', text)
for m in re.finditer(r'\b(input|output)\s+(\[[^\]]*\]\s*)?([^;]+);', text):
    for n in m.group(3).split(','):
        n = n.strip()
        (inputs if m.group(1) == 'input' else outputs).add(n)
def connect(cell, name, pin, net):
    if cell.startswith('rf_slice'):
        isout = pin in macro_outputs
    else:
        isout = pin in OUTPINS or pin.startswith('rd_out')
    if isout:
        inst_out[name].append(net); drivers[net] = (name, pin)
    else:
        inst_in[name].append(net); loads[net].append((name, pin))
cellre = re.compile(r'^\s*(\S+)\s+(\\?\S+)\s*\((.*?)\);', re.S | re.M)
for m in cellre.finditer(text):
    cell, name, body = m.group(1), m.group(2), m.group(3)
    if cell in ('module', 'input', 'output', 'wire', 'assign'):
        continue
    name = name.lstrip('\\')
    inst_cell[name] = cell
    for pm in re.finditer(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\?[^\s\)]*(?:\s*\[[^\]]*\])?)\s*\)', body):
        pin, text_nets = pm.group(1), pm.group(2)
        nets = [n.strip().lstrip('\\') for n in text_nets.strip('{}').split(',')] if text_nets.startswith('{') else [text_nets.replace(' ', '').lstrip('\\')]
        for net in nets:
            if net:
                connect(cell, name, pin, net)

def base(n):
    return re.sub(r'\[\d+\]', '', n.split('[')[0]) if '[' in n else n

def group(name):
    """The register group of a sequential instance, by its name."""
    n = re.sub(r'\$_\w+$', '', name)
    n = re.sub(r'\[\d+\]', '[]', n)
    n = re.sub(r'\d+', 'N', n)
    return n

sys.setrecursionlimit(100000)
memo_f, memo_b = {}, {}
def sinks(net):
    if net in memo_f: return memo_f[net]
    memo_f[net] = frozenset()
    s = set()
    if net.split('[')[0] in outputs or net in outputs:
        s.add('out:' + re.sub(r'\[\d+\]', '', net))
    for inst, pin in loads.get(net, ()):
        c = inst_cell[inst]
        if SEQ.match(c):
            s.add(group(inst) + ('/clk' if pin in ('CLK', 'clk') else '/SE' if pin == 'SE' else '/SI' if pin == 'SI' else ''))
        else:
            for o in inst_out[inst]: s |= sinks(o)
    memo_f[net] = frozenset(s); return memo_f[net]
def sources(net):
    if net in memo_b: return memo_b[net]
    memo_b[net] = frozenset()
    s = set()
    if net in drivers:
        inst, pin = drivers[net]
        c = inst_cell[inst]
        if SEQ.match(c): s.add(group(inst))
        else:
            for i in inst_in[inst]: s |= sources(i)
    elif net.split('[')[0] in inputs or net in inputs:
        s.add('in:' + re.sub(r'\[\d+\]', '', net))
    memo_b[net] = frozenset(s); return memo_b[net]

# --- classes -----------------------------------------------------------------
REPAIR = re.compile(r'^(place|wire|max_length|load_slew|rebuffer|split)\d+')
def klass(inst, cell):
    if re.match(r'^(TAP|PHY|FILLER|DECAP)', inst) or cell.startswith(('TAPCELL', 'FILLER', 'DECAP')):
        return 'physical (taps, fill)'
    if cell.startswith('fakeram'): return 'arrays'
    if cell.startswith('rf_slice'): return 'slices'
    if re.match(r'^(clkbuf|clkload|delaybuf|clock_|cts)', inst) or 'ICG' in cell:
        if 'u_half_gate' in inst or 'u_group_gate' in inst: return 'entry storage and its gates'
        return 'clock tree and gates'
    if re.match(r'^hold\d+', inst): return 'hold buffers'
    if SEQ.match(cell):
        g = group(inst)
        if g.startswith('u_storage'): return 'entry storage and its gates'
        if g.startswith('u_write_stage'): return 'write stage registers'
        if g.startswith('u_checkpoint'): return 'checkpoint path'
        if g.startswith('u_passthrough') or 'passthrough' in g: return 'pass-through bus'
        if g.startswith('port[') or g.startswith('op_data'): return 'read port registers'
        if top and g.split('.')[0] in TOP_UNITS: return TOP_UNITS[g.split('.')[0]] + ' (registers)'
        return 'other registers: ' + g.split('.')[0]
    outs = inst_out[inst]
    if top:
        return top_class(inst, outs)
    snk, src = set(), set()
    for o in outs: snk |= sinks(o)
    for i in inst_in[inst]: src |= sources(i)
    S = ' '.join(sorted(snk)); R = ' '.join(sorted(src))
    if not snk: return 'dangling'
    if all(x.endswith('/clk') for x in snk): return 'clock tree and gates'
    if all(x.endswith(('/SI', '/SE')) or x.startswith('out:scan') for x in snk): return 'scan path'
    if 'passthrough' in S or 'passthrough' in R: return 'pass-through bus'
    if 'u_checkpoint' in S and 'u_storage' not in S: return 'checkpoint path'
    if 'u_storage.entry[].half[].stored' in S:
        if 'u_write_stage.port[].data' in R: return 'write data broadcast'
        return 'write select decode'
    if 'u_storage' in S: return 'write select decode'
    if 'u_storage.entry' in R and 'u_write_stage' not in R: return 'read selects and read multiplexers'
    if 'u_write_stage' in R and ('u_read_port' in S or 'stage' in S): return 'bypass'
    if 'u_read_port' in S or 'port[].u_read_port' in S or 'op_data' in S: return 'read selects and read multiplexers'
    if 'u_write_stage' in S: return 'write stage inputs'
    return 'other: ' + (S[:60] or '-') + ' <- ' + (R[:60] or '-')

TOP_UNITS = {'u_passthrough': 'pass-through bus', 'u_scoreboard': 'scoreboard and wakeup',
             'u_tags': 'scoreboard and wakeup', 'u_read': 'read stage and selects',
             'u_sequencer': 'checkpoint sequencer', 'u_bist': 'BIST and control ring',
             'u_ring': 'BIST and control ring', 'u_ring_control': 'BIST and control ring',
             'pt_out_data': 'pass-through bus', 'pt_out_valid': 'pass-through bus',
             'op_data': 'operand outputs', 'op_valid': 'operand outputs'}
def top_class(inst, outs):
    snk = set()
    for o in outs: snk |= sinks(o)
    if not snk: return 'unloaded'
    if all(x.endswith('/clk') for x in snk): return 'clock tree and gates'
    if any(x.startswith('g_slice') for x in snk): return 'nets into the slices'
    if all(x.endswith(('/SI', '/SE')) or x.startswith('out:scan') for x in snk): return 'scan path'
    units = {x.split('.')[0].split(':')[-1] for x in snk}
    for unit in sorted(units):
        if unit in TOP_UNITS: return TOP_UNITS[unit]
    return 'other: ' + ' '.join(sorted(units))[:50]

rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0, 0.0])
cls_of = {}
f = open(tsv); hdr = f.readline().rstrip('\n').split('\t')
ix = {h: i for i, h in enumerate(hdr)}
for line in f:
    c = line.rstrip('\n').split('\t')
    inst, cell = c[0], c[1]
    k = klass(inst, cell)
    rep = bool(REPAIR.match(inst))
    r = rows[k]
    r[0] += 1
    for j, h in enumerate(('internal_w', 'switching_w', 'leakage_w', 'total_w')):
        r[1 + j] += float(c[ix[h]]) * 1e3
    wc, pc, d = float(c[ix['wire_pf']]), float(c[ix['pin_pf']]), float(c[ix['density']])
    r[5] += wc * 1e12; r[6] += pc * 1e12
    r[7] += (wc + pc) * 1e12 * d * PERIOD_S   # capacitance-weighted toggles
    if rep: r[8] += 1; r[9] += float(c[ix['total_w']]) * 1e3

tot = sum(r[4] for r in rows.values())
print(f"{'class':40s} {'cells':>7s} {'int mW':>7s} {'sw mW':>7s} {'leak mW':>8s} {'total':>7s} {'share':>6s} {'wire pF':>8s} {'pin pF':>7s} {'tog/cyc':>7s} {'repair bufs':>11s} {'their mW':>8s}")
for k, r in sorted(rows.items(), key=lambda kv: -kv[1][4]):
    cap = r[5] + r[6]
    tog = r[7] / cap if cap else 0
    print(f"{k[:40]:40s} {r[0]:7d} {r[1]:7.3f} {r[2]:7.3f} {r[3]:8.4f} {r[4]:7.3f} {100*r[4]/tot:5.1f}% {r[5]:8.3f} {r[6]:7.3f} {tog:7.2f} {r[8]:11d} {r[9]:8.3f}")
print(f"{'all':40s} {sum(r[0] for r in rows.values()):7d} {sum(r[1] for r in rows.values()):7.3f} {sum(r[2] for r in rows.values()):7.3f} {sum(r[3] for r in rows.values()):8.4f} {tot:7.3f}")
