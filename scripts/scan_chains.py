#!/usr/bin/env python3

import argparse
import sys

from verilog_netlist import NetlistError, pin_bits, read_modules

SCAN_FLOP = "SDFH"
PASS_CELLS = ("BUF", "HB")   # buffers and hold buffers
INVERTERS = ("INV",)


def base_name(cell):
    return cell.split("_ASAP7_75t_")[0]


def read_block_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                raise NetlistError(f"{path}: unparsed line: {line.rstrip()}")
            chains[int(fields[0])] = (int(fields[1]), int(fields[2]))
    return chains


# A hardened block on a chain counts with its own chains' lengths and parities.
# Anything else on the way (a tie, a gate, an undriven net, a loop) is a cut.
def trace(netlist, top, chain_count, libraries, block_name=None, block_chains=None):
    module = netlist[top]
    drivers = {}
    for left, right in module.assigns:
        drivers[left] = ("assign", None, right)
    for cell, name, pins in module.instances:
        library = libraries.get(cell) or netlist.get(cell)
        where = f"{top}/{name} ({cell})"
        if library is None:
            if not pins:
                continue       # physical-only cell
            raise NetlistError(f"{where}: no model gives its pin directions")
        for pin, nets in pins.items():
            for bit, net in pin_bits(library, pin, nets, where):
                if library.bit_direction(bit) == "output":
                    if net in drivers:
                        raise NetlistError(f"net {net} has two drivers: {where} and {drivers[net][1]}")
                    drivers[net] = (cell, name, bit, pins)

    flops = {name for cell, name, _ in module.instances if base_name(cell).startswith(SCAN_FLOP)}
    seen = set()
    results = []
    for chain in range(chain_count):
        net = f"scan_out[{chain}]"
        count = 0
        inversion = 0
        path = []
        while True:
            if net == f"scan_in[{chain}]":
                break
            if net.startswith("scan_in["):
                raise NetlistError(f"chain {chain} starts at {net}")
            if net.startswith("1'b"):
                raise NetlistError(f"chain {chain} is cut: a constant {net} after {count} flops from scan_out")
            driver = drivers.get(net)
            if driver is None:
                raise NetlistError(f"chain {chain} is cut: net {net} has no driver, {count} flops from scan_out")
            if driver[0] == "assign":
                net = driver[2]
                continue
            cell, name, bit, pins = driver
            kind = base_name(cell)
            if name in seen:
                raise NetlistError(f"chain {chain} reaches {name} a second time")
            seen.add(name)
            path.append(name)
            if kind.startswith(SCAN_FLOP) and bit == "QN":
                count += 1
                inversion ^= 1
                net = pins["SI"][0]
            elif kind.startswith(PASS_CELLS) and bit == "Y":
                net = pins["A"][0]
            elif kind.startswith(INVERTERS) and bit == "Y":
                inversion ^= 1
                net = pins["A"][0]
            elif cell == block_name and bit.startswith("scan_out["):
                index = int(bit[len("scan_out["):-1])
                if index not in block_chains:
                    raise NetlistError(f"chain {chain} passes {name} chain {index}, which the block trace lacks")
                length, parity = block_chains[index]
                count += length
                inversion ^= parity
                seen.discard(name)  # a block carries several chains
                net = pins_bit(netlist, block_name, pins, f"scan_in[{index}]")
            else:
                raise NetlistError(f"chain {chain} is cut: {name} ({cell}) pin {bit} drives it, "
                                   f"{count} flops from scan_out")
        results.append((chain, count, inversion))

    off_chain = sorted(flops - seen)
    if off_chain:
        raise NetlistError(f"{len(off_chain)} scan flops are on no chain, such as {off_chain[0]}")
    return results


def pins_bit(netlist, block_name, pins, bit):
    base = bit.split("[")[0]
    for name, net in pin_bits(netlist[block_name], base, pins.get(base, []), block_name):
        if name == bit:
            return net
    raise NetlistError(f"{block_name} pin {bit} is not connected")


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--block", help="netlist of a hardened block on the chains")
    parser.add_argument("--block-chains", help="that block's own trace")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args(argv)

    try:
        libraries = {}
        for path in args.models:
            libraries.update(read_modules(path, ports_only=True))
        libraries.update({name.replace("_ASAP7_75t_R", suffix): module
                          for name, module in list(libraries.items()) if name.endswith("_ASAP7_75t_R")
                          for suffix in ("_ASAP7_75t_L", "_ASAP7_75t_SL")})
        netlist = read_modules(args.netlist)
        block_name = None
        block_chains = None
        if args.block:
            block = read_modules(args.block, ports_only=True)
            if len(block) != 1:
                raise NetlistError(f"{args.block}: one module expected, found {len(block)}")
            block_name = next(iter(block))
            netlist.update(block)
            block_chains = read_block_chains(args.block_chains)
        if args.top not in netlist:
            raise NetlistError(f"{args.netlist}: no module {args.top}")
        results = trace(netlist, args.top, args.chains, libraries, block_name, block_chains)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"scan trace {args.top}: FAIL {error}", file=sys.stderr)
        return 1

    # one line a chain: index, scan flops, parity of the inversions (SDFH has QN alone)
    with open(args.out, "w") as handle:
        for chain, count, inversion in results:
            handle.write(f"{chain} {count} {inversion}\n")
    for chain, count, inversion in results:
        print(f"scan trace {args.top}: chain {chain}: {count} flops, {'inverting' if inversion else 'not inverting'}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
