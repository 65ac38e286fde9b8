#!/usr/bin/env python3

import argparse
import re
import sys

import scan_chains


def fail(message):
    sys.exit(f"shared-pins: {message}")


def reference(name):
    """A hierarchical name below the bench's chip instance."""
    return f"u_dut.{name}" if re.fullmatch(r"\w+", name) else f"u_dut.\\{name} "


# BENCH MAP

def write_map(netlist, chains, path):
    shared = [chain for chain in chains if chain.function_net is not None]
    if not shared:
        fail(f"no scan output of {netlist.path} passes a multiplexer")
    lengths = ", ".join(str(len(chain.flops)) for chain in chains)

    def names(ports):
        return ", ".join(f'"{name}"' for name in ports)

    lines = [f"localparam int CHAINS = {len(chains)};",
             f"localparam int SHARED = {len(shared)};",
             f"localparam int LENGTH [CHAINS] = '{{{lengths}}};",
             f"localparam string SCAN_OUTPUT [CHAINS] = '{{{names(chain.scan_out for chain in chains)}}};",
             f"localparam int SHARED_CHAIN [SHARED] = '{{{', '.join(str(chain.number) for chain in shared)}}};"]

    # A chain that ends at its own pin's output register gives the
    # multiplexer the same value on both inputs, so no state tells them apart.
    same = [int(netlist.source(chain.function_net) == chain.flops[-1]) for chain in shared]
    lines.append(f"localparam bit SAME_SOURCE [SHARED] = '{{{', '.join(str(bit) for bit in same)}}};")
    lines += ["", "wire [CHAINS-1:0] scan_output;", "wire [CHAINS-1:0] last_flop;",
              "wire [SHARED-1:0] function_value;", "wire [SHARED-1:0] select_value;"]
    lines += ["", "task automatic apply_scan_inputs(input logic [CHAINS-1:0] bits);"]
    lines += [f"    {chain.scan_in} = bits[{chain.number}];" for chain in chains]
    lines += ["endtask", ""]
    lines += [f"assign scan_output[{chain.number}] = {chain.scan_out};" for chain in chains]
    lines += [f"assign last_flop[{chain.number}] = {reference(chain.flops[-1])}.Q;" for chain in chains]
    for index, chain in enumerate(shared):
        mux = reference(chain.output_cell)
        lines += [f"assign function_value[{index}] = {mux}.A0;",
                  f"assign select_value[{index}] = {mux}.S;"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for index, chain in enumerate(shared):
        note = ", which drives the pin's own function too" if same[index] else ""
        print(f"shared-pins: {chain.scan_out} carries chain {chain.number} from {chain.scan_in}, "
              f"{len(chain.flops)} flops, last {chain.flops[-1]}{note}")


# PLANTED SELECT

def plant(netlist, chains, text):
    """The netlist with every shared output selected by test_mode alone: the select gate's scan_en input tied high."""
    roles = scan_chains.test_functions(netlist, chains)
    scan_enable = next(pin for pin, role in roles.items() if role == scan_chains.SCAN_ENABLE)
    gates = {}
    for chain in chains:
        if chain.function_net is None:
            continue
        gate = netlist.source(chain.select_net)
        pins = netlist.cells[gate][1]
        tied = [pin for pin in ("A", "B") if netlist.source(pins[pin]) == scan_enable]
        if len(tied) != 1:
            fail(f"the select gate {gate} of {chain.scan_out} has {len(tied)} inputs from {scan_enable}")
        gates[gate] = tied[0]

    pieces, last = [], 0
    for match in scan_chains.INSTANCE.finditer(text):
        name = scan_chains.normal(match.group(2))
        if name not in gates:
            continue
        pin = gates[name]
        body, count = re.subn(rf"\.{pin}\(\s*(\\\S+\s|[^()\s]+)\s*\)", f".{pin}(1'b1)", match.group(3))
        if count != 1:
            fail(f"{name}: {count} connections of pin {pin}")
        pieces += [text[last:match.start(3)], body]
        last = match.end(3)
    pieces.append(text[last:])
    if len(pieces) != 2 * len(gates) + 1:
        fail(f"{(len(pieces) - 1) // 2} select gates found in the text, {len(gates)} wanted")
    for gate, pin in sorted(gates.items()):
        print(f"shared-pins: {gate}/{pin} tied high, so its multiplexer follows test_mode alone")
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser(description="Shared scan pins of a netlist, for the shared-pin bench.")
    parser.add_argument("command", choices=("map", "plant"))
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--stitch-report", help="the stitch step's chain list, which must agree with the netlist")
    args = parser.parse_args()
    netlist = scan_chains.Netlist(args.netlist)
    chains = scan_chains.trace_chains(netlist)
    if args.stitch_report:
        scan_chains.compare_stitch_report(chains, args.stitch_report)
    if args.command == "map":
        write_map(netlist, chains, args.output)
    else:
        with open(args.netlist) as handle:
            text = handle.read()
        with open(args.output, "w") as handle:
            handle.write(plant(netlist, chains, text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
