#!/usr/bin/env python3
"""Scan chain lengths and clocks, traced in a final netlist.

usage: [USED_SPARES=LIST] scripts/check_chains.py NETLIST.v

Spare flops (spare_*) stand outside the chains, except those that the
used-spares list of a metal-only ECO names. These must stand in a chain.
"""
import os
import re
import sys

CHAINS = 8
HCLK_CHAIN = 7
TOLERANCE = 0.01
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)')


def fail(message):
    print(f'FAIL chains: {message}')
    sys.exit(1)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    body = text.split(');', 1)[1] if text.lstrip().startswith('module') else text
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        cells[name.strip()] = (master, {pin: net.strip() for pin, net in PIN.findall(pins)})
    if not cells:
        fail(f'no cells read from {path}')
    return cells


def read_used(path):
    """cell: use, from a tab-separated list whose first line is cell<TAB>use"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f'cannot read the used-spares list {path}: {error}')
    used = {}
    header = False
    for number, line in enumerate(lines, 1):
        if not line or line.startswith('#'):
            continue
        fields = line.split('\t')
        if not header:
            if fields != ['cell', 'use']:
                fail(f'{path} line {number} is not the header cell<TAB>use')
            header = True
            continue
        if len(fields) != 2 or not re.fullmatch(r'\S+', fields[0]) or not fields[1].strip():
            fail(f'{path} line {number} is not cell<TAB>use: {line}')
        if fields[0] in used:
            fail(f'{path} lists {fields[0]} twice')
        used[fields[0]] = fields[1]
    if not header:
        fail(f'{path} has no header line cell<TAB>use')
    return used


def is_buffer(master):
    return re.match(r'^(BUF|HB)\w*_ASAP7', master) is not None


def main():
    if len(sys.argv) != 2:
        fail('usage: check_chains.py NETLIST.v')
    cells = read_netlist(sys.argv[1])

    # used spares
    used = {}
    path = os.environ.get('USED_SPARES')
    if path is not None:
        used = read_used(path)
        print(f'chains: {len(used)} used spares in {path}')
        for name in used:
            if not name.startswith('spare_'):
                fail(f'{name} of the used-spares list is not a spare cell')
            if name not in cells:
                fail(f'{name} of the used-spares list is not in the netlist')

    # loads and drivers of each net
    loads = {}
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ('Y', 'GCLK', 'QN', 'Q', 'H', 'L'):
                drivers[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))

    # the port that clocks a flop, back through buffers and clock gates
    def clock_port(name):
        net = cells[name][1].get('CLK')
        for _ in range(64):
            if net in ('clk', 'hclk'):
                return net
            driver = drivers.get(net)
            if driver is None:
                return None
            master, pins = cells[driver]
            net = pins.get('A') if is_buffer(master) else pins.get('CLK')
        return None

    # the scan input or scan_out buffer that a net reaches through buffers
    def next_stage(net, chain):
        found = []
        nets = [net]
        while nets:
            current = nets.pop()
            for name, pin in loads.get(current, []):
                master = cells[name][0]
                if pin == 'SI' and master.startswith('SDFH'):
                    found.append(name)
                elif name == f'scan_out{chain}_buffer':
                    found.append(None)
                elif is_buffer(master) and pin == 'A':
                    nets.append(cells[name][1]['Y'])
        return found

    lengths = []
    clocks = []
    chained = {}
    for chain in range(CHAINS):
        net = f'scan_chain{chain}_in'
        if net not in loads:
            fail(f'chain {chain} has no scan input net {net}')
        flops = []
        seen = set()
        while True:
            found = next_stage(net, chain)
            if len(found) != 1:
                fail(f'chain {chain} branches or ends after {len(flops)} flops ({len(found)} next stages)')
            if found[0] is None:
                break
            flop = found[0]
            if flop in seen:
                fail(f'chain {chain} loops at {flop}')
            seen.add(flop)
            flops.append(flop)
            chained[flop] = chain
            net = cells[flop][1].get('QN')
        ports = {clock_port(flop) for flop in flops}
        if None in ports:
            fail(f'chain {chain} holds a flop whose clock does not trace to clk or hclk')
        lengths.append(len(flops))
        clocks.append(ports)
        print(f'chains: chain {chain}, {len(flops)} flops on {", ".join(sorted(ports))}')

    # spare flops
    for flop, chain in chained.items():
        if flop.startswith('spare_') and flop not in used:
            fail(f'chain {chain} holds {flop}, a spare flop that no used-spares list names')
    listed_flops = sorted(name for name in used if cells[name][0].startswith('SDF'))
    for flop in listed_flops:
        if flop not in chained:
            fail(f'{flop} is listed as used but stands in no chain')
        print(f'chains: used spare {flop} in chain {chained[flop]}')
    outside = [name for name, (master, pins) in cells.items()
               if name.startswith('spare_') and master.startswith('SDF') and name not in chained]
    print(f'chains: {len(outside)} spare flops outside the chains')

    for chain in range(CHAINS):
        wanted = {'hclk'} if chain == HCLK_CHAIN else {'clk'}
        if clocks[chain] != wanted:
            fail(f'chain {chain} is clocked by {", ".join(sorted(clocks[chain]))}, not {", ".join(wanted)}')
    clk_lengths = [length for chain, length in enumerate(lengths) if chain != HCLK_CHAIN]
    mean = sum(clk_lengths) / len(clk_lengths)
    longest = max(clk_lengths)
    over = longest / mean - 1
    print(f'chains: clk chains mean {mean:.1f}, longest {longest}, {100 * over:.2f}% over the mean')
    if over > TOLERANCE:
        fail(f'the longest clk chain is {100 * over:.2f}% over the mean, more than {100 * TOLERANCE:.0f}%')
    print(f'PASS chains: {sum(lengths)} flops in {CHAINS} chains, longest clk chain {100 * over:.2f}% over the mean')


if __name__ == '__main__':
    main()
