#!/usr/bin/env python3
import argparse
import csv
import os
import sys

from check_scan import CHAINS, RING_CHAIN, NetlistError, is_buffer, is_inverter, read_netlist, trace_chains

CLOCK_PORTS = ("clk", "ring_clk")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def clock_root(cells, drivers, aliases, flop):
    # back from the clock pin through buffers, inverters and clock gates to a port
    net = cells[flop][1].get("CLK", [None])[0]
    inversions = 0
    seen = set()
    while net not in CLOCK_PORTS:
        if net is None or net in seen:
            return None, inversions
        seen.add(net)
        if net not in drivers:
            net = aliases.get(net)
            continue
        cell_type, pins = cells[drivers[net]]
        if is_buffer(cell_type) or is_inverter(cell_type):
            inversions += 1 if is_inverter(cell_type) else 0
            net = pins.get("A", [None])[0]
        elif cell_type.startswith("ICG"):
            net = pins.get("CLK", [None])[0]
        else:
            return None, inversions
    return net, inversions


def main():
    parser = argparse.ArgumentParser(description="scan chains of the final netlist, as the shift check traces them")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="CSV with one row for each chain")
    args = parser.parse_args()
    if not os.path.isfile(args.netlist):
        fail(f"missing netlist {args.netlist}")

    try:
        cells, assigns, _ = read_netlist(args.netlist)
    except NetlistError as error:
        fail(f"netlist: {error}")
    chains, scan_flops, stray = trace_chains(cells, assigns)

    drivers = {}
    for name, (cell_type, pins) in cells.items():
        for pin in ("Y", "GCLK"):
            for net in pins.get(pin, []):
                drivers[net] = name
    aliases = {left: right for left, right in assigns}

    problems = []
    rows = []
    for chain, info in enumerate(chains):
        if info["problem"]:
            problems.append(f"chain {chain}: {info['problem']} after {len(info['flops'])} flops")
            continue
        if not info["flops"]:
            problems.append(f"chain {chain}: no flops between scan_in[{chain}] and scan_out[{chain}]")
            continue
        roots = {}
        for flop in info["flops"]:
            root, inversions = clock_root(cells, drivers, aliases, flop)
            key = "unknown" if root is None else root + ("/inverted" if inversions % 2 else "")
            roots.setdefault(key, flop)
        if len(roots) != 1:
            found = ", ".join(f"{root} ({flop})" for root, flop in sorted(roots.items()))
            problems.append(f"chain {chain}: flops on more than one clock: {found}")
            continue
        clock = next(iter(roots))
        expected = "ring_clk" if chain == RING_CHAIN else "clk"
        if clock != expected:
            problems.append(f"chain {chain}: clocked by {clock}, the shift check drives it from {expected}")
            continue
        rows.append({
            "chain": chain,
            "scan_in": f"scan_in[{chain}]",
            "scan_out": f"scan_out[{chain}]",
            "clock": clock,
            "length": len(info["flops"]),
            "inverting": int(info["inverting"]),
            "first_flop": info["flops"][0],
            "last_flop": info["flops"][-1],
        })
    if stray:
        problems.append(f"{len(stray)} scan flops on no chain, such as {stray[0]}")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print(f"{'chain':>5} {'scan_in':>12} {'scan_out':>13} {'clock':>8} {'length':>6} {'inverting':>9}")
    for row in rows:
        print(f"{row['chain']:>5} {row['scan_in']:>12} {row['scan_out']:>13} {row['clock']:>8} "
              f"{row['length']:>6} {row['inverting']:>9}")
    print(f"PASS scan chains: {len(rows)} of {CHAINS}, {sum(row['length'] for row in rows)} "
          f"of {len(scan_flops)} scan flops")


if __name__ == "__main__":
    main()
