#!/usr/bin/env python3
"""Summarise one eqcheck run of a mutant: verdict, time and the points that differ."""

import argparse
import json
import re
import sys

VERDICTS = {0: ('EQUIVALENT', 'equal'), 1: ('NOT-EQUIVALENT', 'not-equal'), 2: ('INCONCLUSIVE', 'undecided')}


def register_names(reference):
    names = {}
    cell = None
    for line in open(reference):
        found = re.match(r'\s*\) (_\d+_) \($', line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r'\s*\.Q\((.*)\)$', line)
        if found and cell:
            names[cell] = found.group(1).strip().replace('\\', '').replace(' ', '')
            cell = None
    return names


def readable(point, names):
    found = re.match(r'(_\d+_)\[(\d+)\](:\w+)?$', point)
    if not found or found.group(1) not in names:
        return point
    net = names[found.group(1)]
    bit = int(found.group(2))
    part = re.match(r'(.*)\[(\d+):(\d+)\]$', net)
    if part:
        net, bit = part.group(1), int(part.group(3)) + bit
    elif net.startswith('{'):
        return f'{point} (a bit of {net})'
    return f'{net}[{bit}]{found.group(3) or ""}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--case', required=True)
    parser.add_argument('--exit', type=int, required=True)
    parser.add_argument('--seconds', type=int, required=True)
    parser.add_argument('--synth-seconds', type=int, required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--reference', required=True)
    parser.add_argument('--change', required=True)
    parser.add_argument('--synth-log', required=True)
    args = parser.parse_args()

    if args.exit not in VERDICTS:
        sys.exit(f'{args.case}: the equivalence tool ended with exit {args.exit}, which gives no verdict')
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        sys.exit(f'{args.case}: no report of the equivalence tool ({error})')
    expected, verdict = VERDICTS[args.exit]
    if report.get('exit_code') != args.exit or report.get('verdict') != expected:
        sys.exit(f'{args.case}: the report says {report.get("verdict")} (exit {report.get("exit_code")}) '
                 f'but the tool ended with exit {args.exit}')

    # the proof reads the netlist of the mutant, so an equal verdict also rests on synthesis' own step proofs
    self_check = [line.strip() for line in open(args.synth_log) if 'PROOF-001' in line]
    if not self_check:
        sys.exit(f'{args.case}: synthesis log without its self-check line')
    if verdict == 'equal' and 'self-check: proved' not in self_check[-1]:
        verdict = 'undecided'

    names = register_names(args.reference)
    lines = [f'{args.case:<14} {verdict:<10} {args.seconds:>7} {args.synth_seconds:>7}  {args.change}']
    lines.append(f'  why: {report.get("why", "")}')
    for difference in report.get('comparison', {}).get('differences', []):
        where = 'a memory pin' if '.' in difference['golden'] else 'an output'
        lines.append(f'  differs at {where}: {readable(difference["golden"], names)} in frame {difference.get("frames")}')
    diagnosis = report.get('diagnosis') or {}
    for point in diagnosis.get('failing', []):
        values = point.get('values', [])
        lines.append(f'  failing point: golden {readable(point["golden"], names)}, '
                     f'candidate {point["candidate"]}, values {values}')
    for point in diagnosis.get('open', []):
        lines.append(f'  open point: {readable(str(point), names)}')
    for suspect in diagnosis.get('suspects', []):
        lines.append(f'  suspect: {suspect["cell"]} ({suspect["type"]}) net {suspect["net"]}')
    unmatched = [readable(entry['register'], names) + f' ({entry["cause"]})'
                 for entry in diagnosis.get('unmatched', []) if entry.get('design') == 'golden']
    if unmatched:
        lines.append(f'  golden registers without partner: {len(unmatched)}, first {", ".join(unmatched[:4])}')
    for reason in report.get('reasons', []):
        lines.append(f'  reason: {reason.get("code")}: {reason.get("detail")}')
    if report.get('hints'):
        lines.append(f'  hints: {report["hints"][:400]}')
    lines.append(f'  synthesis: {self_check[-1]}')
    if report.get('claim'):
        lines.append(f'  claim: {report["claim"]}')
        lines.append(f'  assumes: {"; ".join(report.get("assumes", []))}')
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
