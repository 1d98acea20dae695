#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_scan import is_buffer, is_inverter, read_netlist, trace_chains


def written(name):
    return name if re.match(r"^[A-Za-z_][\w$]*$", name) else f"\\{name} "


def instance_span(text, name):
    match = re.search(r"\s" + re.escape(written(name)) + r"\s*\(", text)
    if not match:
        sys.exit(f"netlist_fault: instance {name} not found")
    return match.start(), text.index(";", match.end())


def set_pin(text, name, pin, value):
    start, end = instance_span(text, name)
    statement = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\((?:\\\S+ |[^()]*)\)", f".{pin}({value})", statement)
    if count != 1:
        sys.exit(f"netlist_fault: pin {pin} of {name} not found")
    return text[:start] + changed + text[end:]


def cut_chain(text, cells, assigns, chain, position):
    # the scan input of one flop is tied low, so the chain ends there
    chains, _, _ = trace_chains(cells, assigns)
    flop = chains[chain]["flops"][position]
    print(f"netlist_fault: SI of {flop}, flop {position} of chain {chain}, tied low")
    return set_pin(text, flop, "SI", "1'b0")


def hold_register(text, cells, assigns, port):
    # the register behind a port keeps its value through an inverter from QN, so no reset reaches it
    drivers = {}
    for name, (cell_type, pins) in cells.items():
        for pin in ("Y", "QN"):
            for net in pins.get(pin, []):
                drivers[net] = name
    net = next((right for left, right in assigns if left == port), port)
    while net in drivers:
        name = drivers[net]
        cell_type, pins = cells[name]
        if cell_type.startswith("SDFH"):
            break
        if not (is_buffer(cell_type) or is_inverter(cell_type)):
            sys.exit(f"netlist_fault: {port} is driven through {cell_type} {name}")
        net = pins["A"][0]
    else:
        sys.exit(f"netlist_fault: no register drives {port}")
    output = cells[name][1]["QN"][0]
    print(f"netlist_fault: {name}, which drives {port}, holds its value and has no reset")
    text = set_pin(text, name, "D", "fault_hold_d")
    # after the last declaration, so that every name is declared before use
    header = text.index(";", [match.start() for match in re.finditer(r"\n\s*wire\s", text)][-1]) + 1
    hold = (f"\n wire fault_hold_d;\n INVx1_ASAP7_75t_L fault_hold (.A({written(output)}),\n"
            f"    .Y(fault_hold_d));")
    return text[:header] + hold + text[header:]


def invert_output(text, ports, port):
    # one output bit goes out through an inverter, while the logic inside keeps the true value
    if port.split("[")[0] not in ports["output"]:
        sys.exit(f"netlist_fault: no output {port}")
    # after the last declaration, so that the port list and declarations stay as they are
    header = text.index(";", [match.start() for match in re.finditer(r"\n\s*wire\s", text)][-1]) + 1
    pattern = r"(?<![\w$.\\])" + re.escape(port) + r"(?![\w$\[])"
    body, count = re.subn(pattern, "fault_invert_a", text[header:])
    if not count:
        sys.exit(f"netlist_fault: {port} is not connected")
    print(f"netlist_fault: {port} inverted at the port, {count} connections moved to fault_invert_a")
    invert = (f"\n wire fault_invert_a;\n INVx1_ASAP7_75t_L fault_invert (.A(fault_invert_a),\n"
              f"    .Y({port}));")
    return text[:header] + invert + body


def main():
    parser = argparse.ArgumentParser(description="a netlist copy with one fault")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    faults = parser.add_mutually_exclusive_group(required=True)
    faults.add_argument("--cut-chain", nargs=2, type=int, metavar=("CHAIN", "FLOP"))
    faults.add_argument("--hold-register", metavar="PORT")
    faults.add_argument("--invert-output", metavar="PORT")
    args = parser.parse_args()
    if not os.path.isfile(args.netlist):
        sys.exit(f"netlist_fault: missing netlist {args.netlist}")
    with open(args.netlist) as handle:
        text = handle.read()
    cells, assigns, ports = read_netlist(args.netlist)
    if args.cut_chain:
        text = cut_chain(text, cells, assigns, *args.cut_chain)
    elif args.hold_register:
        text = hold_register(text, cells, assigns, args.hold_register)
    else:
        text = invert_output(text, ports, args.invert_output)
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
