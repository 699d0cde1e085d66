"""Scan flops and chains of a routed netlist, given to a newly synthesized one.

Usage: scan_like.py ROUTED.v CHAINS.txt SYNTH.v OUT.v OUT_CHAINS.txt

Each register of SYNTH.v takes the scan flop of its name in ROUTED.v, with
the scan input that its chain gives (traced back through buffers, delay
cells and pairs of inverters to the previous register or a port) and the
scan enable. A register that ROUTED.v lacks joins the shortest chain that
holds registers of its unit. Scan outputs that SYNTH.v ties low take the
last register of their chain. CHAINS.txt is the
routed top's chain report, written again with the new lengths.
"""
import re
import sys
from collections import Counter

INST = re.compile(r'^\s*(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(([^()]*)\)')
THROUGH = {'A'}  # input pin of buffers and delay cells


def parse(text):
    insts = []
    for match in INST.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip().lstrip('\\'), match.group(3)
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        insts.append((cell, name, pins, match.span()))
    return insts


def trace(net, drivers):
    seen = 0
    inverted = False
    while net in drivers and seen < 64:
        cell, name, pins = drivers[net]
        if cell.startswith(('sg13g2_buf_', 'sg13g2_dlygate', 'sg13g2_inv_')):
            inverted ^= cell.startswith('sg13g2_inv_')
            net = pins['A']
            seen += 1
            continue
        if inverted:
            sys.exit(f'odd inversion from {net} to {name}')
        return ('cell', cell, name, net)
    if inverted:
        sys.exit(f'odd inversion from {net}')
    return ('net', None, None, net)


routed_text = open(sys.argv[1]).read()
chains_path = sys.argv[2]
synth_text = open(sys.argv[3]).read()
out_path = sys.argv[4]
chains_out = sys.argv[5]

routed = parse(routed_text)
drivers = {}
for cell, name, pins, _ in routed:
    for pin in ('Q', 'X', 'Y', 'L_HI', 'L_LO', 'GCLK'):
        if pin in pins:
            drivers[pins[pin]] = (cell, name, pins)

# Chain links of the routed netlist: register -> (kind, source register or port net)
links = {}
kinds = {}
enables = {}
for cell, name, pins, _ in routed:
    if not cell.startswith('sg13g2_sdfrbpq') or name.startswith('spare_'):
        continue
    kinds[name] = cell
    kind, src_cell, src_name, src_net = trace(pins['SCD'], drivers)
    if kind == 'cell' and src_cell.startswith('sg13g2_sdfrbpq'):
        links[name] = ('reg', src_name)
    elif kind == 'cell' and src_cell.startswith('sg13g2_tie'):
        links[name] = ('tie', src_cell)
    elif kind == 'net':
        links[name] = ('port', src_net)
    else:
        sys.exit(f'{name}: chain source {src_name} is a {src_cell}')
    kind, src_cell, _, sce = trace(pins['SCE'], drivers)
    if kind == 'net' and sce == 'scan_en':
        enables[name] = 'scan_en'
    elif kind == 'cell' and src_cell.startswith('sg13g2_tie'):
        enables[name] = ('tie', src_cell)
    else:
        sys.exit(f'{name}: scan enable from {sce}')

synth = parse(synth_text)
qnet = {name: pins['Q'] for cell, name, pins, _ in synth if cell.startswith('sg13g2_dfrbpq')}
ties = {cell: pins.get('L_LO', pins.get('L_HI')) for cell, name, pins, _ in synth if cell.startswith('sg13g2_tie')}
print(f'scan_like: {len(links)} registers chained in the routed netlist, from',
      dict(Counter(link[0] for link in links.values())))
missing = [name for name in links if name not in qnet]
if missing:
    sys.exit(f'{len(missing)} chained registers missing from the new netlist, such as {missing[0]}')
new = [name for name in qnet if name not in links]

# New registers go into the shortest chain that holds registers of their
# unit, behind the first of them in name order
for name in new:
    unit = name.split('/')[0]
    followers = {link[1]: n for n, link in links.items() if link[0] == 'reg'}
    chain_of = {}
    lengths = Counter()
    for start, link in links.items():
        if link[0] != 'reg':
            member = start
            while True:
                chain_of[member] = start
                lengths[start] += 1
                if member not in followers:
                    break
                member = followers[member]
    after = min((lengths[chain_of[n]], n) for n in links if n.startswith(unit + '/') and n in followers)[1]
    follower = followers[after]
    links[name] = ('reg', after)
    links[follower] = ('reg', name)
    kinds[name] = 'sg13g2_sdfrbpq_1'
    enables[name] = 'scan_en'
    print(f'scan_like: new register {name} between {after} and {follower}')

# Scan outputs: the last register of each chain, where the new netlist ties them low
outputs = {}
for cell, name, pins, _ in routed:
    for pin in ('X', 'Y', 'Q'):
        if pins.get(pin, '').startswith('scan_out['):
            kind, src_cell, src_name, src_net = trace(pins[pin], drivers)
            if kind == 'cell' and src_cell.startswith('sg13g2_sdfrbpq'):
                outputs[pins[pin]] = src_name
chain_ends = {}
for port, last_name in outputs.items():
    chain_ends[port] = last_name
followers = {link[1]: n for n, link in links.items() if link[0] == 'reg'}
for port, last_name in list(chain_ends.items()):
    while last_name in followers:
        last_name = followers[last_name]
    chain_ends[port] = last_name
if len(chain_ends) != sum(1 for link in links.values() if link[0] == 'port'):
    sys.exit(f'{len(chain_ends)} scan outputs for the chains that start at ports')

# Chain report with each chain's length counted again
report = [line.split() for line in open(chains_path).read().splitlines()]
rows = [report[0]]
for row in report[1:]:
    chain, scan_in, scan_out, length, first, last_name = row
    name = first
    count = 1
    while name in followers:
        name = followers[name]
        count += 1
    if name != last_name and count == int(length):
        sys.exit(f'chain {chain} ends at {name}, the report at {last_name}')
    if count != int(length):
        print(f'scan_like: chain {chain} ({scan_in}) now {count} registers, was {length}')
    rows.append([chain, scan_in, scan_out, str(count), first, name])
with open(chains_out, 'w') as handle:
    handle.write(''.join(' '.join(row) + '\n' for row in rows))

def spelled(net):
    return net + ' ' if net.startswith('\\') else net


pieces = []
last = 0
for cell, name, pins, (start, end) in synth:
    port = pins.get('X', '')
    if cell.startswith('sg13g2_buf_') and port in chain_ends and pins['A'] == ties.get('sg13g2_tielo'):
        pins = dict(pins, A=qnet[chain_ends[port]])
        body = ',\n    '.join(f'.{pin}({spelled(net)})' for pin, net in pins.items())
        pieces.append(synth_text[last:start])
        pieces.append(f'  {cell} \\{name} (\n    {body}\n  );')
        last = end
        continue
    if name not in links:
        continue
    kind, source = links[name]
    scd = {'reg': lambda: qnet[source], 'port': lambda: source, 'tie': lambda: ties[source]}[kind]()
    sce = enables[name] if enables[name] == 'scan_en' else ties[enables[name][1]]
    body = ',\n    '.join(f'.{pin}({spelled(net)})' for pin, net in pins.items())
    pieces.append(synth_text[last:start])
    pieces.append(f'  {kinds[name]} \\{name} (\n    {body},\n    .SCD({spelled(scd)}),\n    .SCE({spelled(sce)})\n  );')
    last = end
pieces.append(synth_text[last:])
open(out_path, 'w').write(''.join(pieces))
print(f'scan_like: wrote {out_path} and {chains_out}')
