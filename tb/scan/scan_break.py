#!/usr/bin/env python3

import argparse
import re
import sys

from scan_trace import Netlist, Reader, TraceError


def statement(text, name):
    escaped = name.startswith("\\")
    pattern = re.escape(name) + (r"\s" if escaped else r"\b") + r"\s*\("
    found = list(re.finditer(pattern, text))
    if len(found) != 1:
        raise TraceError(f"instance {name} found {len(found)} times")
    start = found[0].start()
    return start, text.index(";", found[0].end()) + 1


def set_pin(text, instance, pin, net):
    start, end = statement(text, instance)
    body, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise TraceError(f"{instance} has {count} {pin} pins")
    return text[:start] + body + text[end:]


def pin_net(text, instance, pin):
    start, end = statement(text, instance)
    return re.search(rf"\.{pin}\(([^()]*)\)", text[start:end]).group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--swap", nargs=2, type=int, metavar="CHAIN")
    parser.add_argument("--open", type=int, metavar="CHAIN")
    parser.add_argument("--fork", nargs=2, type=int, metavar="CHAIN")
    parser.add_argument("--tie-enable", type=int, metavar="CHAIN")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    cells = {}
    for path in args.cells:
        cells.update(Reader(path).modules(structural=False))
    modules = Reader(args.netlist).modules()
    netlist = Netlist(modules, cells)
    top = modules[args.top]
    with open(args.netlist) as source:
        text = source.read()

    def flops(chain):
        return netlist.chain(top, f"scan_out[{chain}]")[1]

    # Both chains are cut at the same position, so their lengths stay as
    # they were and only their scan inputs change places.
    if args.swap:
        first, second = (flops(chain) for chain in args.swap)
        position = min(len(first), len(second)) // 2
        nets = [pin_net(text, first[position], "SI"), pin_net(text, second[position], "SI")]
        text = set_pin(text, first[position], "SI", nets[1])
        text = set_pin(text, second[position], "SI", nets[0])
        print(f"swapped the scan inputs of {first[position]} (chain {args.swap[0]}) "
              f"and {second[position]} (chain {args.swap[1]})")

    if args.open is not None:
        chain = flops(args.open)
        position = len(chain) // 2
        text = set_pin(text, chain[position], "SI", "")
        print(f"opened the scan input of {chain[position]} (chain {args.open}, "
              f"flop {position} of {len(chain)})")

    # The second chain's middle flop takes the first chain's scan net too.
    if args.fork:
        first, second = (flops(chain) for chain in args.fork)
        position = min(len(first), len(second)) // 2
        text = set_pin(text, second[position], "SI", pin_net(text, first[position], "SI"))
        print(f"forked the scan net of {first[position]} (chain {args.fork[0]}) "
              f"to {second[position]} (chain {args.fork[1]})")

    if args.tie_enable is not None:
        chain = flops(args.tie_enable)
        flop = chain[len(chain) // 2]
        text = set_pin(text, flop, "SE", "1'b0")
        print(f"tied the scan enable of {flop} (chain {args.tie_enable}) low")

    with open(args.output, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except TraceError as error:
        print(f"ERROR {error}")
        sys.exit(2)
