#!/usr/bin/env python3
"""Scan chain lengths and clocks, traced in a final netlist.

usage: scripts/check_chains.py NETLIST.v
"""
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


def is_buffer(master):
    return re.match(r'^(BUF|HB)\w*_ASAP7', master) is not None


def main():
    if len(sys.argv) != 2:
        fail('usage: check_chains.py NETLIST.v')
    cells = read_netlist(sys.argv[1])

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
            net = cells[flop][1].get('QN')
        ports = {clock_port(flop) for flop in flops}
        if None in ports:
            fail(f'chain {chain} holds a flop whose clock does not trace to clk or hclk')
        lengths.append(len(flops))
        clocks.append(ports)
        print(f'chains: chain {chain}, {len(flops)} flops on {", ".join(sorted(ports))}')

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
