#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402

BLOCK_CHAINS = range(16)
BLOCK_RING_CHAIN = 15
TOP_CHAINS = (16, 17)
TOP_RING_CHAIN = 17


def forward(netlist, net):
    """Every load and output port that a net reaches through repeaters: the load (or port name), its pin, the
    inversion on the way and the net at the load."""
    ends = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if netlist.ports.get(net) == "output":
            ends.append((net, None, inverted, net))
        for inst, pin in netlist.loads[net]:
            cell = netlist.cell(inst)
            kind = cell.repeater() if cell else None
            if kind:
                output = netlist.net(inst, cell.outputs()[0])
                if output is not None:
                    stack.append((output, inverted ^ (kind == "inverter")))
            else:
                ends.append((inst, pin, inverted, net))
    return ends


def describe(netlist, ends):
    names = []
    for where, pin, _, net in ends:
        if pin is None:
            names.append(where)
        elif len(where.pins.get(pin, [])) > 1:
            names.append(f"{where.name}.{pin}[{bus_bit(netlist, where, pin, net)}]")
        else:
            names.append(f"{where.name}.{pin}")
    return ", ".join(names) or "nothing"


def bus_bit(netlist, inst, pin, net):
    """Bit of a bus pin on a net, counted from the right of the written concatenation."""
    nets = [netlist.find(bit) for bit in inst.pins.get(pin, [])]
    return len(nets) - 1 - nets.index(net) if net in nets else None


def block_links(top, instance_name):
    """The inversion of each block chain's links in the top, from scan_in[c] to the block's pin and from the
    block's scan_out[c] to the top's port, with the block's clocks and scan enable checked on the way."""
    errors = []
    inversions = {}
    block = next((inst for inst in top.instances if inst.name == instance_name), None)
    if block is None:
        return inversions, [f"no instance {instance_name} in the top"]

    for pin in ("clk", "ring_clk", "scan_en"):
        source, inverted, _ = top.source(top.net(block, pin))
        if source != pin or inverted:
            errors.append(f"{instance_name}.{pin} from {source}{' inverted' if inverted else ''}")

    outputs = [top.find(net) for net in block.pins.get("scan_out", [])]
    if len(outputs) != len(BLOCK_CHAINS) or len(block.pins.get("scan_in", [])) != len(BLOCK_CHAINS):
        return inversions, errors + [f"{instance_name} has no {len(BLOCK_CHAINS)}-bit scan ports"]

    for chain in BLOCK_CHAINS:
        ends = forward(top, top.find(f"scan_in[{chain}]"))
        if len(ends) != 1 or ends[0][:2] != (block, "scan_in") or \
                bus_bit(top, block, "scan_in", ends[0][3]) != chain:
            errors.append(f"chain {chain}: scan_in[{chain}] reaches {describe(top, ends)}")
            continue
        inverted = ends[0][2]

        ends = forward(top, outputs[len(outputs) - 1 - chain])
        if len(ends) != 1 or ends[0][0] != f"scan_out[{chain}]":
            errors.append(f"chain {chain}: {instance_name}.scan_out[{chain}] reaches {describe(top, ends)}")
            continue
        inversions[chain] = inverted ^ ends[0][2]
    return inversions, errors


def main():
    parser = argparse.ArgumentParser(
        description="Trace every scan chain of the top and of its block, check both against their stitching "
                    "reports and the links between them, and prepare the shift simulation at the top's ports.")
    parser.add_argument("--netlist", required=True, help="the top's netlist, with the block as a cell")
    parser.add_argument("--report", required=True, help="the top's chain report")
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block-report", required=True)
    parser.add_argument("--block-instance", default="u_ifs")
    parser.add_argument("--block-off-chain", default="", help="name pattern of the block's spare scan flops")
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's cell libraries")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="the memories' and the block's")
    parser.add_argument("--cells", nargs="*", default=[], help="hand-written cell models")
    parser.add_argument("--models", nargs="*", default=[], help="memory models")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in ("files.f", "ifs_scan_chains_pkg.sv", "cells.v", "clock_gates.sv", "chains.txt"):
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))

    # NETLISTS
    cells = scan_shift.read_liberty(args.liberty)
    macros = scan_shift.read_liberty(args.macro_liberty)
    directions = {name: cell.directions for name, cell in macros.items()}
    top = scan_shift.Netlist(args.netlist, cells, directions)
    block = scan_shift.Netlist(args.block_netlist, cells, directions)
    for path, netlist in ((args.netlist, top), (args.block_netlist, block)):
        masters = {inst.master for inst in netlist.instances}
        print(f"{path}: {len(netlist.instances)} instances of {len(masters)} cells")

    # CHAINS
    block_chains, errors = scan_shift.trace_chains(block, args.block_off_chain, BLOCK_CHAINS)
    errors = [f"block {error}" for error in errors]
    errors += [f"block {error}" for error in scan_shift.compare_report(
        block_chains, scan_shift.read_report(args.block_report), BLOCK_CHAINS, BLOCK_RING_CHAIN)]
    top_chains, top_errors = scan_shift.trace_chains(top, "", TOP_CHAINS)
    errors += top_errors
    errors += scan_shift.compare_report(top_chains, scan_shift.read_report(args.report), TOP_CHAINS,
                                        TOP_RING_CHAIN)
    inversions, link_errors = block_links(top, args.block_instance)
    errors += link_errors

    # The block's flops keep their names inside the instance, for the order file.
    chains = []
    for chain, traced in zip(BLOCK_CHAINS, block_chains):
        flops = [scan_shift.Instance(inst.master, f"{args.block_instance}.{inst.name}", inst.pins)
                 for inst in traced["flops"]]
        chains.append({"flops": flops, "inverted": traced["inverted"] ^ inversions.get(chain, 0),
                       "clock": traced["clock"]})
    chains += top_chains
    scan_shift.write_order(chains, os.path.join(args.out, "chains.txt"))
    if errors:
        for index, chain in enumerate(chains):
            print(f"chain {index:2d} {str(chain['clock']):8s} {len(chain['flops']):4d} flops, "
                  f"{'inverting' if chain['inverted'] else 'non-inverting'}")
        for error in errors:
            print(f"ERROR {error}")
        print("SCAN FAIL")
        sys.exit(1)
    print(f"traced {sum(len(chain['flops']) for chain in chains)} scan flops on {len(chains)} chains, "
          f"as in the chain reports, the block's {len(BLOCK_CHAINS)} through {args.block_instance}")

    # MODELS
    masters = {inst.master for inst in top.instances + block.instances}
    written = scan_shift.module_names(args.cells + args.models + [args.block_netlist])
    gates = {name for name in masters if name in cells and cells[name].clock_gate and name not in written}
    references = sorted(name for name in written if name in cells and cells[name].clock_gate)
    if gates and not references:
        sys.exit("SCAN FAIL: no clock gate model to stand for " + ", ".join(sorted(gates)))
    generated, read = scan_shift.cell_models(args.liberty, masters - written - gates, args.out)
    missing = masters - written - gates - generated
    if missing:
        print(f"ERROR no model for {', '.join(sorted(missing))}")
        print("SCAN FAIL")
        sys.exit(1)
    print(f"models: {len(generated)} of {read} kit cells from Liberty, {len(gates)} clock gates "
          f"after {references[0] if references else '-'}")

    # SIMULATION FILES
    package = os.path.join(args.out, "ifs_scan_chains_pkg.sv")
    scan_shift.write_package(chains, package)
    files = [os.path.join(args.out, "cells.v")] + args.cells
    if gates:
        files.append(scan_shift.clock_gate_models(gates, references[0], args.out))
    files += args.models + [args.block_netlist, args.netlist, package, args.testbench]
    with open(os.path.join(args.out, "files.f"), "w") as listing:
        listing.write("".join(os.path.abspath(path) + "\n" for path in files))


if __name__ == "__main__":
    main()
