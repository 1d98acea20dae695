#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

CHAINS = 16
RING_CHAIN = 15
WINDOW = 256
MARGIN = 64

STATEMENT_KEYWORDS = ("input", "output", "inout", "wire", "supply0", "supply1")
CELL_NAME = re.compile(r"^(?:\\\S+|[A-Za-z_][\w$]*)$")


class NetlistError(Exception):
    pass


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens(text):
    position = 0
    pattern = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bdhBDH][0-9a-fA-FxzXZ_]+|\d+|[().,{}=\[\]:])")
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            rest = text[position:].strip()
            if not rest:
                return
            raise NetlistError(f"unparsed text: {rest[:60]!r}")
        position = match.end()
        yield match.group(1)


def net_name(token):
    # escaped names are stored without their backslash
    return token[1:] if token.startswith("\\") else token


def connection(items):
    # a pin takes one net, a constant, or a concatenation of them
    if items and items[0] == "{":
        if items[-1] != "}":
            raise NetlistError(f"unclosed concatenation: {' '.join(items)[:60]}")
        return [net_name(item) for item in items[1:-1] if item != ","]
    if len(items) == 4 and items[1] == "[" and items[3] == "]":
        return [f"{net_name(items[0])}[{items[2]}]"]
    if len(items) == 1:
        return [net_name(items[0])]
    if not items:
        return []
    raise NetlistError(f"unparsed connection: {' '.join(items)[:60]}")


# cells as name -> (type, {pin: [nets]}), assigns as (left, right) pairs, ports by direction
def read_netlist(path):
    try:
        with open(path) as handle:
            text = strip_comments(handle.read())
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    cells = {}
    assigns = []
    ports = {"input": [], "output": []}
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        words = list(tokens(statement))
        head = words[0]
        if head == "module":
            modules += 1
            continue
        if head in STATEMENT_KEYWORDS:
            if head in ports:
                names = [word for word in words[1:] if word not in ",[]:" and not word.isdigit()]
                ports[head].extend(net_name(name) for name in names)
            continue
        if head == "assign":
            if len(words) < 4 or "=" not in words:
                raise NetlistError(f"unparsed assign: {statement[:60]}")
            split = words.index("=")
            assigns.append((connection(words[1:split])[0], connection(words[split + 1:])[0]))
            continue
        if not CELL_NAME.match(head) or len(words) < 4 or words[2] != "(" or words[-1] != ")":
            raise NetlistError(f"unparsed statement: {statement[:60]}")
        pins = {}
        body = words[3:-1]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != ".":
                raise NetlistError(f"unparsed pin list of {words[1]}: {' '.join(body[index:index + 4])}")
            pin = body[index + 1]
            if body[index + 2] != "(":
                raise NetlistError(f"unparsed pin {pin} of {words[1]}")
            depth = 1
            end = index + 3
            while depth:
                if end >= len(body):
                    raise NetlistError(f"unclosed pin {pin} of {words[1]}")
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                end += 1
            pins[pin] = connection(body[index + 3:end - 1])
            index = end
        cells[net_name(words[1])] = (head, pins)
    if modules != 1:
        raise NetlistError(f"{path}: expected one module, found {modules}")
    return cells, assigns, ports


def is_scan_flop(cell_type):
    return cell_type.startswith("SDFH")


def is_buffer(cell_type):
    return re.match(r"^(BUF|HB\d)", cell_type) is not None


def is_inverter(cell_type):
    return re.match(r"^(INV|CKINV)", cell_type) is not None


def trace_chains(cells, assigns):
    loads = {}
    for name, (cell_type, pins) in cells.items():
        for pin, nets in pins.items():
            if pin in ("SI", "A"):
                for net in nets:
                    loads.setdefault(net, []).append((name, pin))
    aliases = {}
    for left, right in assigns:
        aliases.setdefault(right, []).append(left)

    def ends_at(net, chain):
        port = f"scan_out[{chain}]"
        return net == port or port in aliases.get(net, [])

    def next_steps(net, visited):
        # scan inputs of flops on this net, or buffers and inverters that lead to one
        found = []
        for name, pin in loads.get(net, []):
            cell_type, pins = cells[name]
            if pin == "SI" and is_scan_flop(cell_type):
                found.append(([name], 0, name))
            elif pin == "A" and (is_buffer(cell_type) or is_inverter(cell_type)) and name not in visited:
                output = pins.get("Y", [None])[0]
                if output is None:
                    continue
                inverts = 1 if is_inverter(cell_type) else 0
                if ends_at_any(output):
                    found.append(([], inverts, ("end", output)))
                for path, count, target in next_steps(output, visited | {name}):
                    found.append((path, count + inverts, target))
        return found

    def ends_at_any(net):
        return net.startswith("scan_out[") or any(alias.startswith("scan_out[") for alias in aliases.get(net, []))

    chains = []
    owner = {}
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops = []
        inversions = 0
        problem = None
        while True:
            if ends_at(net, chain):
                break
            steps = [step for step in next_steps(net, frozenset()) if not isinstance(step[2], tuple)]
            if len(steps) > 1:
                problem = f"net {net} feeds {len(steps)} scan inputs ({', '.join(step[2] for step in steps[:3])})"
                break
            if not steps:
                endings = [step for step in next_steps(net, frozenset()) if isinstance(step[2], tuple)]
                finish = [step for step in endings if ends_at(step[2][1], chain)]
                if finish:
                    inversions += finish[0][1]
                    break
                problem = f"net {net} reaches neither a scan input nor scan_out[{chain}]"
                break
            _, count, name = steps[0]
            if name in owner:
                problem = f"{name} is reached twice (chain {owner[name]})"
                break
            owner[name] = chain
            flops.append(name)
            inversions += count + 1
            net = cells[name][1].get("QN", [None])[0]
            if net is None:
                problem = f"{name} drives nothing from QN"
                break
        chains.append({"flops": flops, "inverting": inversions % 2 == 1, "problem": problem})
    scan_flops = [name for name, (cell_type, _) in cells.items() if is_scan_flop(cell_type)]
    stray = [name for name in scan_flops if name not in owner]
    return chains, scan_flops, stray


def run_simulation(args, cycles, folder):
    log_path = os.path.join(folder, "scan_shift.log")
    trace_path = os.path.join(folder, "scan_shift.trace")
    if os.path.exists(trace_path):
        os.remove(trace_path)
    command = shlex.split(args.simulator) + [
        "--top", "scan_shift_tb", args.testbench, *args.models, args.netlist,
        f"+cycles={cycles}", f"+trace={trace_path}"]
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation: no end after {args.timeout} s, see {log_path}")
    except OSError as error:
        fail(f"simulation: cannot start {command[0]}: {error}")
    seconds = time.time() - start
    with open(log_path) as log:
        text = log.read()
    if result.returncode != 0:
        print(text[-3000:])
        fail(f"simulation: exit {result.returncode}, see {log_path}")
    if "scan_shift_tb: done" not in text:
        fail(f"simulation: the testbench did not finish, see {log_path}")
    return trace_path, seconds


def read_trace(path, cycles):
    # one line per edge: domain, scan_in and scan_out as 16-character bit strings, bit 0 first
    samples = {"clk": [], "ring": []}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 3 or fields[0] not in samples or len(fields[1]) != CHAINS or len(fields[2]) != CHAINS:
                    fail(f"trace line {number} unparsed: {line.strip()[:60]}")
                samples[fields[0]].append((fields[1][::-1], fields[2][::-1]))
    except OSError as error:
        fail(f"cannot read the trace: {error}")
    for domain, rows in samples.items():
        if len(rows) != cycles:
            fail(f"trace has {len(rows)} {domain} edges, {cycles} expected")
    return samples


def measure(rows, chain, longest):
    # the lag and polarity at which scan_out repeats scan_in over the last WINDOW edges
    sent = "".join(row[0][chain] for row in rows)
    seen = "".join(row[1][chain] for row in rows)
    end = len(rows)
    start = end - WINDOW
    window = seen[start:end]
    if any(bit not in "01" for bit in window):
        return None, None, f"scan_out[{chain}] is unknown in the last {WINDOW} edges"
    inverted = sent.translate(str.maketrans("01", "10"))
    matches = []
    for lag in range(1, longest + 1):
        if sent[start - lag:end - lag] == window:
            matches.append((lag, False))
        if inverted[start - lag:end - lag] == window:
            matches.append((lag, True))
    if not matches:
        return None, None, f"scan_out[{chain}] does not repeat scan_in[{chain}] at any lag up to {longest}"
    if len(matches) > 1:
        return None, None, f"scan_out[{chain}] repeats scan_in[{chain}] at {len(matches)} lags up to {longest}"
    return matches[0][0], matches[0][1], None


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command line, without sources")
    parser.add_argument("--out", required=True, help="folder of the run")
    parser.add_argument("--figures", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    for path in [args.netlist, args.testbench, *args.models]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(args.out, exist_ok=True)

    try:
        cells, assigns, _ = read_netlist(args.netlist)
    except NetlistError as error:
        fail(f"netlist: {error}")
    chains, scan_flops, stray = trace_chains(cells, assigns)
    problems = []
    for chain, info in enumerate(chains):
        if info["problem"]:
            problems.append(f"chain {chain} traced: {info['problem']} after {len(info['flops'])} flops")
    if stray:
        problems.append(f"{len(stray)} scan flops on no chain, such as {stray[0]}")
    traced = [len(info["flops"]) for info in chains]
    longest = max(traced) + MARGIN
    cycles = longest + WINDOW

    trace_path, seconds = run_simulation(args, cycles, args.out)
    samples = read_trace(trace_path, cycles)

    figures = []
    print(f"{'chain':>5} {'clock':>8} {'traced':>7} {'shifted':>7} {'polarity':>9}")
    for chain, info in enumerate(chains):
        rows = samples["ring" if chain == RING_CHAIN else "clk"]
        lag, inverting, problem = measure(rows, chain, longest)
        clock = "ring_clk" if chain == RING_CHAIN else "clk"
        polarity = "-" if lag is None else ("inverted" if inverting else "true")
        print(f"{chain:>5} {clock:>8} {traced[chain]:>7} {lag if lag else '-':>7} {polarity:>9}")
        if problem:
            problems.append(f"chain {chain} shifted: {problem}")
            continue
        if not info["problem"]:
            if lag != traced[chain]:
                problems.append(f"chain {chain} shifted: {lag} edges, {traced[chain]} flops traced")
            if inverting != info["inverting"]:
                expected = "inverted" if info["inverting"] else "true"
                problems.append(f"chain {chain} shifted: polarity {polarity}, {expected} traced")
        figures.append(f"scan_chain_{chain}_length {lag}")
        figures.append(f"scan_chain_{chain}_inverted {int(inverting)}")

    figures.append(f"scan_flops {len(scan_flops)}")
    figures.append(f"scan_chains_passed {CHAINS - len({p.split()[1] for p in problems if p.startswith('chain')})}")
    figures.append(f"scan_sim_seconds {seconds:.1f}")
    os.makedirs(os.path.dirname(args.figures) or ".", exist_ok=True)
    with open(args.figures, "w") as handle:
        handle.write("\n".join(figures) + "\n")
    print(f"{len(scan_flops)} scan flops, {sum(traced)} on chains, {cycles} shift edges in {seconds:.1f} s")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)
    print("PASS scan shift: every chain delivers its pattern after its length")


if __name__ == "__main__":
    main()
