#!/usr/bin/env python3
"""Prove a mutated unit equal to the original, or find where they part, with Yosys and sby."""

import argparse
import os
import re
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
GATE_CELL = os.path.join(ROOT, 'tb', 'cells', 'ICGx1_ASAP7_75t_L.sv')
MEMORIES = os.path.join(HERE, 'memories.sv')
VIEWS = os.path.join(HERE, 'views.sv')

EQUIV_MAP = """(* techmap_celltype = "$equiv" *)
module equiv_to_assert (A, B, Y);
  input A, B;
  output Y;
  assign Y = A;
  always @* assert (A == B);
endmodule
"""


def read_spec(path):
    spec = {'invariant': [], 'equal': [], 'from': [], 'apart': [], 'holds': []}
    for line in open(path):
        line = line.split('#', 1)[0].strip()
        if not line:
            continue
        key, *words = line.split()
        if key in ('invariant', 'equal'):
            spec[key].append(words)
        elif key in ('from', 'sources', 'apart', 'holds'):
            spec[key] = spec.get(key, []) + words
        elif key in ('view', 'depth', 'mode'):
            spec[key] = words[0]
        elif key == 'bits':
            spec[key] = True
        else:
            sys.exit(f'{path}: unknown key {key}')
    for key in ('view', 'sources'):
        if not spec.get(key):
            sys.exit(f'{path}: no {key}')
    return spec


def read_copy(rtl, spec, defines=()):
    files = ' '.join(os.path.join(rtl, name) for name in spec['sources'])
    options = ''.join(f' -D {define}' for define in defines)
    text = (f"read_slang --top {spec['view']} --single-unit --ignore-timing --ignore-assertions{options} "
            f"{files} {GATE_CELL} {MEMORIES} {VIEWS}\n"
            "proc\nflatten\nmemory_map\nsetundef -zero\nsetundef -init -zero\nopt_clean\n")
    # single bits pair apart, where a change touches some bits of a word only
    if spec.get('bits'):
        text += 'techmap\nsplitnets\nopt_clean\n'
    return text


def run(command, log, limit=None, folder=None):
    # the solvers run below sby, so a time-out ends the whole group
    with open(log, 'w') as out:
        process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, cwd=folder, start_new_session=True)
        try:
            return process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def cell(kind, name, ports, widths=None):
    text = f'  cell {kind} {name}\n'
    for key, value in (widths or {}).items():
        text += f'    parameter \\{key} {value}\n'
    for key, value in ports.items():
        text += f'    connect \\{key} {value}\n'
    return text + '  end\n'


def paired_or_gold(name, wires):
    for wire in (f'\\{name}', f'\\{name}_gold'):
        if wire in wires:
            return wire
    sys.exit(f'helper: no wire \\{name} in the joined design')


def helpers(spec, wires):
    """Asserts that the spec adds: X_gold == X_gate, if C then X_gold == X_gate, and W."""
    text = ''
    for index, words in enumerate(spec['invariant'] + [[None] + w for w in spec['equal']]):
        condition, name = words[0], words[1]
        gold, gate = f'\\{name}_gold', f'\\{name}_gate'
        for wire in (gold, gate):
            if wire not in wires:
                sys.exit(f'helper: no wire {wire} in the joined design')
        # a condition that the join left as two copies is read from the original
        if condition:
            condition = paired_or_gold(condition, wires)[1:]
        width = wires[gold]
        same, hold = f'$helper{index}_same', f'$helper{index}_hold'
        text += f'  wire {same}\n  wire {hold}\n'
        text += cell('$eq', f'$helper{index}_eq', {'A': gold, 'B': gate, 'Y': same},
                     {'A_SIGNED': 0, 'B_SIGNED': 0, 'A_WIDTH': width, 'B_WIDTH': width, 'Y_WIDTH': 1})
        if condition:
            off = f'$helper{index}_off'
            text += f'  wire {off}\n'
            text += cell('$logic_not', f'$helper{index}_not', {'A': f'\\{condition}', 'Y': off},
                         {'A_SIGNED': 0, 'A_WIDTH': wires[f'\\{condition}'], 'Y_WIDTH': 1})
            text += cell('$logic_or', f'$helper{index}_or', {'A': off, 'B': same, 'Y': hold},
                         {'A_SIGNED': 0, 'B_SIGNED': 0, 'A_WIDTH': 1, 'B_WIDTH': 1, 'Y_WIDTH': 1})
        else:
            text += f'  connect {hold} {same}\n'
        text += cell('$assert', f'$helper{index}_assert', {'A': hold, 'EN': "1'1"})
    for index, name in enumerate(spec['holds']):
        copies = [f'\\{name}'] if f'\\{name}' in wires else [f'\\{name}_gold', f'\\{name}_gate']
        for number, wire in enumerate(copies):
            if wires.get(wire) != 1:
                sys.exit(f'helper: no one-bit wire {wire} in the joined design')
            text += cell('$assert', f'$holds{index}_{number}_assert', {'A': wire, 'EN': "1'1"})
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--spec', required=True)
    parser.add_argument('--gold', required=True, help='folder of the original RTL')
    parser.add_argument('--gate', required=True, help='folder of the mutated RTL')
    parser.add_argument('--out', required=True)
    parser.add_argument('--seconds', type=int, default=1800)
    parser.add_argument('--define', action='append', default=[], help='a define of the level, as NAME=VALUE')
    args = parser.parse_args()
    spec = read_spec(args.spec)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    depth = int(spec.get('depth', 4))
    mode = spec.get('mode', 'prove')
    if mode not in ('prove', 'bmc'):
        sys.exit(f'{args.spec}: mode is prove or bmc')

    # a change made for one instance is on in the unit, which holds that instance alone
    gate = f'{out}/gate_rtl'
    os.makedirs(gate, exist_ok=True)
    for name in spec['sources']:
        source = open(os.path.join(args.gate, name)).read()
        with open(os.path.join(gate, name), 'w') as copy:
            copy.write(source.replace("parameter bit MUTANT = 1'b0", "parameter bit MUTANT = 1'b1"))

    # the signals that the change can reach, in the mutated copy
    with open(f'{out}/cone.ys', 'w') as script:
        script.write(read_copy(gate, spec, args.define))
        if spec['from']:
            seeds = ' '.join(f'w:{pattern}' for pattern in spec['from'])
            script.write(f'select -write {out}/cone.txt {seeds} %co* w:* %i\n')
        # or the signals that may differ, named one by one, so that every other pair is asserted
        if spec['apart']:
            names = ' '.join(f'w:{pattern}' for pattern in spec['apart'])
            script.write(f'select -write {out}/apart.txt {names}\n')
        script.write(f'select -write {out}/ports.txt x:*\n')
    if run(['yosys', '-q', '-l', f'{out}/cone.log', f'{out}/cone.ys'], f'{out}/cone.out') != 0:
        sys.exit(f'stand-in: the cone run failed, see {out}/cone.log')
    ports = {line.strip().split('/', 1)[1] for line in open(f'{out}/ports.txt') if '/' in line}
    cone = []
    if spec['from']:
        cone = [line.strip().split('/', 1)[1] for line in open(f'{out}/cone.txt') if '/' in line]
    if spec['apart']:
        cone += [line.strip().split('/', 1)[1] for line in open(f'{out}/apart.txt') if '/' in line]
    # outputs stay paired, so that they are asserted; a wrong list can only leave a paired point unequal
    blacklist = [name for name in cone if not name.startswith('$') and name not in ports]
    with open(f'{out}/blacklist.txt', 'w') as listing:
        listing.write('\n'.join(blacklist) + '\n')

    # both copies joined where they cannot differ, asserts at every pair
    with open(f'{out}/equiv_map.v', 'w') as mapping:
        mapping.write(EQUIV_MAP)
    with open(f'{out}/equiv.ys', 'w') as script:
        script.write(f'read_verilog -formal {out}/equiv_map.v\nproc\ndesign -stash equivmap\n')
        script.write(read_copy(args.gold, spec, args.define) + f"rename {spec['view']} gold\ndesign -stash gold\n")
        script.write(read_copy(gate, spec, args.define) + f"rename {spec['view']} gate\ndesign -stash gate\n")
        script.write('design -copy-from gold -as gold gold\ndesign -copy-from gate -as gate gate\n')
        script.write(f'equiv_make -blacklist {out}/blacklist.txt gold gate equiv\n')
        script.write(f'hierarchy -top equiv\nopt_clean\nwrite_rtlil {out}/joined.il\ntechmap -map %equivmap t:$equiv\n')
        script.write('chformal -lower\nopt -fast\nsetundef -zero\nstat\n')
        script.write(f'write_rtlil {out}/equiv.il\n')
    if run(['yosys', '-q', '-l', f'{out}/equiv.log', f'{out}/equiv.ys'], f'{out}/equiv.out') != 0:
        sys.exit(f'stand-in: the joined design was not built, see {out}/equiv.log')

    text = open(f'{out}/equiv.il').read()
    start = text.index('\nmodule \\equiv\n')
    end = text.index('\nend\n', start)
    wires = {}
    for match in re.finditer(r'^  wire (?:width (\d+) )?(?:\w+ \d+ )*(\S+)$', text[start:end], re.M):
        wires[match.group(2)] = int(match.group(1) or 1)
    text = text[:end] + '\n' + helpers(spec, wires) + text[end:]
    with open(f'{out}/proof.il', 'w') as design:
        design.write(text)
    asserts = len(re.findall(r'^  cell \$assert ', text, re.M))

    with open(f'{out}/proof.sby', 'w') as job:
        job.write(f'[options]\nmode {mode}\ndepth {depth}\nmulticlock on\n\n[engines]\nsmtbmc yices\n\n'
                  '[script]\nread_rtlil proof.il\nhierarchy -top equiv\nsetundef -undriven -anyseq\n'
                  'setundef -init -zero\n\n[files]\nproof.il\n')
    # the paired signal behind each assert, for the report of a failure
    paired = {}
    for match in re.finditer(r'cell \$equiv \S*find_same_wires\$(\d+)\n(?:.*\n)*?\s+connect \\A (\S+(?: \[\d+\])?)',
                             open(f'{out}/joined.il').read()):
        paired[match.group(1)] = match.group(2).replace('\\', '')
    begin = time.time()
    status = run(['sby', '-f', '-d', 'sby', 'proof.sby'], f'{out}/sby.log', args.seconds, out)
    seconds = int(time.time() - begin)
    log = open(f'{out}/sby.log').read()
    where = f"{spec['view']} of {', '.join(spec['sources'])}"
    if status == 0 and 'DONE (PASS' in log and mode == 'bmc':
        verdict = 'undecided'
        detail = (f'bounded check only: no difference within {depth} steps ({depth // 2} clock cycles) from the state '
                  f'in which every register of both copies is 0, {asserts} asserts of {where}')
    elif status == 0 and 'DONE (PASS' in log:
        verdict = 'equal'
        detail = (f'proved by k-induction at depth {depth}: all {asserts} asserts of {where} hold in every cycle, '
                  f'the outputs of the view among them ({len(blacklist)} signals left unpaired), from the state in '
                  'which every register of both copies is 0, for all inputs')
    elif status is None:
        verdict = 'undecided'
        detail = f'sby stopped after {seconds} s, {asserts} asserts of {where}'
    elif 'DONE (UNKNOWN' in log:
        verdict = 'undecided'
        detail = (f'no difference from the zero state within {depth} steps, but the induction step at depth {depth} '
                  f'does not close ({asserts} asserts of {where})')
    elif 'DONE (FAIL' in log:
        verdict = 'not-equal'
        numbers = re.findall(r'failed assertion \S*?(?:find_same_wires_(\d+)|(helper\d+|holds\d+_\d+))', log)
        points = sorted({paired.get(number, number).replace('_gold', '') for pair in numbers for number in pair if number})
        detail = (f'from the zero state the copies differ at {", ".join(points)} ({asserts} asserts of {where}); '
                  f'trace in {out}/sby/engine_0/trace.vcd')
    else:
        sys.exit(f'stand-in: sby ended with {status} and no verdict, see {out}/sby.log')
    print(f'stand-in {verdict} {seconds}\n  stand-in: {detail}')


if __name__ == '__main__':
    main()
