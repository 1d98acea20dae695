#!/usr/bin/env python3
"""Summarise report_checks paths: units, logic depth, cell and wire delay."""
import argparse
import re
import sys


def unit_of(name):
    name = name.replace("\\", "")
    match = re.match(r"(u_[a-z_]+(\[\d+\])?)", name)
    if match:
        return match.group(1)
    if re.match(r"[a-z_]+(\[\d+\])?$", name):
        return "port " + re.sub(r"\[\d+\]$", "", name)
    return "top"


def parse(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack", block, re.M)
        if not slack:
            raise ValueError(f"no slack for path to {end}")
        # the data path runs from the launch clock's flop to the arrival time line
        arrival = block.split("data arrival time")[0]
        lines = arrival.splitlines()
        launch = [i for i, line in enumerate(lines) if re.search(r"/(CLK|clk|QN|Q)\b", line) or " (in)" in line]
        if not launch:
            raise ValueError(f"no launch point for path to {end}")
        cell = 0.0
        wire = 0.0
        depth = 0
        data = False
        for line in lines:
            match = re.match(r"\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s*(\((\S+)\))?", line)
            if not match:
                continue
            delay = float(match.group(1))
            pin = match.group(4)
            cell_name = match.group(6)
            if not data:
                if start.replace("\\", "") in pin.replace("\\", "") and not re.search(r"/CLK$", pin):
                    data = True
                    cell += delay
                elif pin == start and cell_name is None:
                    data = True
                    wire += delay
                continue
            if cell_name is None or re.search(r"/(A|B|C|D|SI|SE|Y|CLK|A1|A2|B1|B2|C1|C2|D1|D2)$", pin) is None:
                pass
            # an input pin's increment is wire, an output pin's is the cell
            if re.search(r"/(Y|QN|Q|CON|SN|GCLK)$", pin):
                cell += delay
                depth += 1
            else:
                wire += delay
        total = cell + wire
        paths.append({
            "start": start, "end": end, "slack": float(slack.group(1)),
            "start_unit": unit_of(start), "end_unit": unit_of(end), "depth": depth,
            "cell_share": cell / total if total else 0.0, "wire_share": wire / total if total else 0.0,
            "data_ps": total,
        })
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()
    print(f"{'report':32} {'slack':>8} {'from':14} {'to':14} {'depth':>5} {'data':>7} {'cell':>5} {'wire':>5}  endpoint")
    for report in args.reports:
        text = open(report).read()
        paths = parse(text)
        if not paths:
            print(f"FAIL no path in {report}")
            sys.exit(1)
        name = report.split("/")[-1].replace(".rpt", "")
        for path in paths:
            print(f"{name:32} {path['slack']:8.1f} {path['start_unit']:14} {path['end_unit']:14} "
                  f"{path['depth']:5d} {path['data_ps']:7.1f} {path['cell_share']:5.0%} {path['wire_share']:5.0%}  "
                  f"{path['end'].replace(chr(92), '')}")


if __name__ == "__main__":
    main()
